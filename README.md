# Pompano-RTX

Pompano-RTX is the transmit retransmit tracker of one port of an 800G NIC. It timestamps every packet that the transmit
scheduler sends, keeps 32 outstanding packets for each of 128 connections in 16 ring banks, retires them from cumulative
and selective acknowledgments, keeps a smoothed round-trip time per connection and path, and returns every packet whose
timeout passes to the scheduler as a loss request. It is one flat ASAP7 block with 22 SRAM macros, clk_core at 900 MHz,
clk_tx at 1 GHz, and clk_ring and scan_clk at 100 MHz, signed off in the modes func, shift and capture.

## Status

Work in progress: RTL, testbench and flow are being brought up. The table of targets is filled from recorded runs.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and, for `make model`, rumur.

## Test command

    make ci
