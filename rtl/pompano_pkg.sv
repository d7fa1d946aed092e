// Pompano-RTX shared definitions

package pompano_pkg;

  // Field widths
  localparam int CONN_W = 7;
  localparam int SEQ_W = 16;
  localparam int PATH_W = 3;
  localparam int LEN_W = 14;
  localparam int TIME_W = 21;
  localparam int RETRY_W = 3;
  localparam int LINK_W = 12;
  localparam int SLOT_W = 8;
  localparam int RTO_W = 11;
  localparam int COUNT_W = 13;
  localparam int SEQ_HI_W = SEQ_W - 5;

  // Sizes
  localparam int MAX_CONN = 128;
  localparam int WINDOW = 32;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 256;
  localparam int WHEEL_SLOTS = 256;
  localparam int RTT_BANKS = 4;
  localparam int RTO_MAX = 2047;
  localparam int SCAN_CHAINS = 48;

  // Send event, 40 bits
  localparam int SEND_W = 40;
  localparam int SEND_CONN_LSB = 33;
  localparam int SEND_SEQ_LSB = 17;
  localparam int SEND_PATH_LSB = 14;
  localparam int SEND_LEN_LSB = 0;

  // Acknowledgment, 64 bits
  localparam int ACK_W = 64;
  localparam int ACK_CONN_LSB = 57;
  localparam int ACK_CUM_LSB = 41;
  localparam int ACK_BITMAP_LSB = 9;
  localparam int ACK_PATH_LSB = 6;

  // Loss request, 32 bits
  localparam int LOSS_W = 32;
  localparam int LOSS_CONN_LSB = 25;
  localparam int LOSS_SEQ_LSB = 9;
  localparam int LOSS_PATH_LSB = 6;
  localparam int LOSS_RETRY_LSB = 3;

  // Ring entry, 64 bits
  localparam int ENTRY_TIME_LSB = 43;
  localparam int ENTRY_PATH_LSB = 40;
  localparam int ENTRY_SEQ_LSB = 29;
  localparam int ENTRY_LEN_LSB = 15;
  localparam int ENTRY_RETRY_LSB = 12;
  localparam int ENTRY_LINK_LSB = 0;

  // Slot record, 64 bits
  localparam int SLOT_HEAD0_LSB = 52;
  localparam int SLOT_TAIL0_LSB = 40;
  localparam int SLOT_HEAD1_LSB = 28;
  localparam int SLOT_TAIL1_LSB = 16;
  localparam int SLOT_COUNT_LSB = 3;
  localparam int SLOT_NEXT_LIST_BIT = 2;
  localparam int SLOT_LIST1_BIT = 1;
  localparam int SLOT_LIST0_BIT = 0;

  typedef struct packed {
    logic [TIME_W-1:0] send_time;
    logic [PATH_W-1:0] path;
    logic [SEQ_HI_W-1:0] seq_hi;
    logic [LEN_W-1:0] length;
    logic [RETRY_W-1:0] retry;
    logic [LINK_W-1:0] link;
  } entry_t;

  typedef struct packed {
    logic [LINK_W-1:0] head0;
    logic [LINK_W-1:0] tail0;
    logic [LINK_W-1:0] head1;
    logic [LINK_W-1:0] tail1;
    logic [COUNT_W-1:0] count;
    logic next_list;
    logic list1_valid;
    logic list0_valid;
  } slot_record_t;

  // Entry address: identity {conn, seq[4:0]} and bank location {bank, row}
  function automatic logic [3:0] entry_bank(input logic [CONN_W-1:0] conn, input logic [4:0] seq_low);
    entry_bank = seq_low[3:0] ^ conn[3:0];
  endfunction

  function automatic logic [7:0] entry_row(input logic [CONN_W-1:0] conn, input logic [4:0] seq_low);
    entry_row = {conn, seq_low[4]};
  endfunction

  function automatic logic [LINK_W-1:0] entry_location(input logic [CONN_W-1:0] conn, input logic [4:0] seq_low);
    entry_location = {entry_bank(conn, seq_low), entry_row(conn, seq_low)};
  endfunction

  function automatic logic [CONN_W-1:0] location_conn(input logic [LINK_W-1:0] location);
    location_conn = location[7:1];
  endfunction

  function automatic logic [4:0] location_seq_low(input logic [LINK_W-1:0] location);
    location_seq_low = {location[0], location[11:8] ^ location[4:1]};
  endfunction

endpackage
