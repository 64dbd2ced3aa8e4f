// Sizes, bus types and SEC-DED code of the neighbor table
package nbr_pkg;

  // Block size
  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int TAGS = 64;
  localparam int INGRESS_DEPTH = 4;

  // Entries per bank queue, 2 to 6
  localparam int QUEUE_DEPTH = 4;

  // Field widths
  localparam int INDEX_WIDTH = 12;
  localparam int BANK_WIDTH = 3;
  localparam int ROW_WIDTH = 9;
  localparam int ADDRESS_WIDTH = 8;
  localparam int TAG_WIDTH = 6;
  localparam int COUNT_WIDTH = 3;
  localparam int DATA_WIDTH = 57;
  localparam int SYNDROME_WIDTH = 6;
  localparam int CHECK_WIDTH = 7;
  localparam int CODE_WIDTH = 64;
  localparam int MAC_WIDTH = 48;
  localparam int EGRESS_WIDTH = 8;
  localparam int WORD_WIDTH = 32;
  localparam int EVENT_WIDTH = 4;
  localparam int COUNTER_WIDTH = 32;

  // Cycles from the launch register to the corrected register
  localparam int RESULT_DELAY = 4;

  // Configuration packets
  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [3:0] COMMAND_WRITE_RAW = 4'd3;
  localparam logic [3:0] COMMAND_READ_COUNTERS = 4'd4;
  localparam logic [3:0] COMMAND_CLEAR_COUNTERS = 4'd5;
  localparam logic [3:0] COMMAND_SET_COUNTERS = 4'd6;

  // Status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CORRECTED = 4'd1;
  localparam logic [3:0] STATUS_UNCORRECTABLE = 4'd2;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'd8;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd9;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'd10;

  // Reset notice
  localparam logic [WORD_WIDTH-1:0] NOTICE_WORD = 32'hA5F0_0000;
  localparam int NOTICE_LENGTH = 5;

  // Bank result on the response crossbar
  typedef struct packed {
    logic                  uncorrectable;
    logic [DATA_WIDTH-1:0] data;
  } entry_result_t;

  // Configuration request bus, one stage per slice
  typedef struct packed {
    logic                  valid;
    logic [BANK_WIDTH-1:0] bank;
    logic                  write;
    logic [ROW_WIDTH-1:0]  row;
    logic [CODE_WIDTH-1:0] codeword;
  } config_request_t;

  // Configuration return chain, one stage per slice
  typedef struct packed {
    logic                  valid;
    logic                  corrected;
    logic                  uncorrectable;
    logic [DATA_WIDTH-1:0] data;
  } config_return_t;

  // Error events summed along the slices
  typedef struct packed {
    logic [EVENT_WIDTH-1:0] corrected;
    logic [EVENT_WIDTH-1:0] uncorrectable;
  } event_count_t;

  // Decoder outcome
  typedef struct packed {
    logic                  corrected;
    logic                  uncorrectable;
    logic [DATA_WIDTH-1:0] data;
  } secded_result_t;

  // Column value of data bit i
  function automatic logic [SYNDROME_WIDTH-1:0] column(input int index);
    int found;
    logic [SYNDROME_WIDTH-1:0] value;
    found = 0;
    value = '0;
    for (int candidate = 1; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (found == index) begin
          value = SYNDROME_WIDTH'(candidate);
        end
        found++;
      end
    end
    return value;
  endfunction

  function automatic logic [DATA_WIDTH-1:0][SYNDROME_WIDTH-1:0] column_table();
    logic [DATA_WIDTH-1:0][SYNDROME_WIDTH-1:0] columns;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      columns[i] = column(i);
    end
    return columns;
  endfunction

  localparam logic [DATA_WIDTH-1:0][SYNDROME_WIDTH-1:0] COLUMNS = column_table();

  // Data bits covered by each check bit
  function automatic logic [SYNDROME_WIDTH-1:0][DATA_WIDTH-1:0] mask_table();
    logic [SYNDROME_WIDTH-1:0][DATA_WIDTH-1:0] masks;
    for (int j = 0; j < SYNDROME_WIDTH; j++) begin
      for (int i = 0; i < DATA_WIDTH; i++) begin
        masks[j][i] = COLUMNS[i][j];
      end
    end
    return masks;
  endfunction

  localparam logic [SYNDROME_WIDTH-1:0][DATA_WIDTH-1:0] CHECK_MASKS = mask_table();

  // Check bits c0 and c1 are stored inverted
  localparam logic [CHECK_WIDTH-1:0] CHECK_INVERT = 7'b000_0011;

  function automatic logic [CODE_WIDTH-1:0] secded_encode(input logic [DATA_WIDTH-1:0] data);
    logic [CHECK_WIDTH-1:0] check;
    for (int j = 0; j < SYNDROME_WIDTH; j++) begin
      check[j] = ^(data & CHECK_MASKS[j]);
    end
    check[CHECK_WIDTH-1] = ^{check[SYNDROME_WIDTH-1:0], data};
    return {check ^ CHECK_INVERT, data};
  endfunction

  // The two inverted check bits cancel in the overall parity
  function automatic secded_result_t secded_decode(input logic [CODE_WIDTH-1:0] codeword);
    secded_result_t result;
    logic [CHECK_WIDTH-1:0] check;
    logic [SYNDROME_WIDTH-1:0] syndrome;
    logic parity;
    check = codeword[CODE_WIDTH-1:DATA_WIDTH] ^ CHECK_INVERT;
    for (int j = 0; j < SYNDROME_WIDTH; j++) begin
      syndrome[j] = check[j] ^ (^(codeword[DATA_WIDTH-1:0] & CHECK_MASKS[j]));
    end
    parity = ^codeword;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      result.data[i] = codeword[i] ^ (parity && syndrome == COLUMNS[i]);
    end
    result.corrected = parity;
    result.uncorrectable = !parity && syndrome != '0;
    return result;
  endfunction

  // Codeword of the all-zero entry, written by initialization
  localparam logic [CODE_WIDTH-1:0] EMPTY_CODEWORD = secded_encode('0);

endpackage
