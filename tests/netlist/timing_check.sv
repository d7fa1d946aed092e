// Timing checks for back-annotated cells

`timescale 1ps/1fs

// Setup and hold of one data pin against the active clock edge
// Icarus only connects the delayed signals of $setuphold and checks nothing, so the cell models carry
// this check instead. The limits come from the SDF by defparam, and a negative limit narrows the window.
module setup_hold_check #(
  parameter bit FALLING = 1'b0,
  parameter real SETUP_RISE = 0.0,
  parameter real SETUP_FALL = 0.0,
  parameter real HOLD_RISE = 0.0,
  parameter real HOLD_FALL = 0.0
) (
  input wire reference,
  input wire data
);

  real clock_time = -1.0e12;
  real rise_time = -1.0e12;
  real fall_time = -1.0e12;

  // Report a data edge that falls inside the window around a clock edge
  task automatic judge(input string edge_name, input real data_time, input real setup, input real hold);
    real separation;
    separation = clock_time - data_time;
    if (separation < setup && separation > -hold) begin
      if (separation >= 0.0) begin
        $display("TIMING SETUP %m at %0.1f ps: data %0s %0.1f ps before the clock edge, limit %0.1f ps",
                 $realtime, edge_name, separation, setup);
      end else begin
        $display("TIMING HOLD %m at %0.1f ps: data %0s %0.1f ps after the clock edge, limit %0.1f ps",
                 $realtime, edge_name, -separation, hold);
      end
    end
  endtask

  task automatic clock_edge;
    clock_time = $realtime;
    judge("rise", rise_time, SETUP_RISE, HOLD_RISE);
    judge("fall", fall_time, SETUP_FALL, HOLD_FALL);
  endtask

  // Pick the active edge without a generate block, which Icarus elaborates slowly in every cell
  always @(posedge reference) begin
    if (!FALLING) begin
      clock_edge();
    end
  end

  always @(negedge reference) begin
    if (FALLING) begin
      clock_edge();
    end
  end

  always @(posedge data) begin
    rise_time = $realtime;
    judge("rise", rise_time, SETUP_RISE, HOLD_RISE);
  end

  always @(negedge data) begin
    fall_time = $realtime;
    judge("fall", fall_time, SETUP_FALL, HOLD_FALL);
  end

endmodule

// Minimum high and low time of a clock pin
module width_check #(
  parameter real HIGH = 0.0,
  parameter real LOW = 0.0
) (
  input wire reference
);

  real rise_time = -1.0e12;
  real fall_time = -1.0e12;

  always @(posedge reference) begin
    if ($realtime - fall_time < LOW) begin
      $display("TIMING WIDTH %m at %0.1f ps: low for %0.1f ps, limit %0.1f ps", $realtime, $realtime - fall_time,
               LOW);
    end
    rise_time = $realtime;
  end

  always @(negedge reference) begin
    if ($realtime - rise_time < HIGH) begin
      $display("TIMING WIDTH %m at %0.1f ps: high for %0.1f ps, limit %0.1f ps", $realtime, $realtime - rise_time,
               HIGH);
    end
    fall_time = $realtime;
  end

endmodule
