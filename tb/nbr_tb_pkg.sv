// Entry code and packet constants of the neighbor table testbench
package nbr_tb_pkg;

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [31:0] NOTICE_WORD = 32'hA5F0_0000;
  localparam int NOTICE_WORDS = 5;

  // Commands
  localparam int CMD_READ = 1;
  localparam int CMD_WRITE = 2;
  localparam int CMD_WRITE_RAW = 3;
  localparam int CMD_READ_COUNTERS = 4;
  localparam int CMD_CLEAR_COUNTERS = 5;
  localparam int CMD_SET_COUNTERS = 6;

  // Status codes
  localparam int ST_OK = 0;
  localparam int ST_CORRECTED = 1;
  localparam int ST_UNCORRECTABLE = 2;
  localparam int ST_BAD_HEADER = 8;
  localparam int ST_BAD_COMMAND = 9;
  localparam int ST_BAD_LENGTH = 10;

  // Decode outcomes
  localparam int OUT_CLEAN = 0;
  localparam int OUT_CORRECTED = 1;
  localparam int OUT_UNCORRECTABLE = 2;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint COUNT_MAX = 64'h0000_0000_ffff_ffff;

  typedef struct {
    logic [56:0] data;
    int          outcome;
  } decoded_t;

  // Check bits c0 to c5 of the data, before inversion
  function automatic logic [5:0] check_of(logic [56:0] data);
    logic [5:0] check = '0;
    int i = 0;
    for (int column = 1; column < 64; column++) begin
      if ((column & (column - 1)) != 0) begin
        if (data[i])
          check ^= column[5:0];
        i++;
      end
    end
    return check;
  endfunction

  // Data bit whose column value is the syndrome, or -1 for a check bit
  function automatic int data_bit_of(logic [5:0] syndrome);
    int i = 0;
    for (int column = 1; column < 64; column++) begin
      if ((column & (column - 1)) != 0) begin
        if (column == int'(syndrome))
          return i;
        i++;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] encode(logic [56:0] data);
    logic [6:0] check;
    check[5:0] = check_of(data);
    check[6] = (^data) ^ (^check[5:0]);
    check[1:0] = ~check[1:0];
    return {check, data};
  endfunction

  function automatic decoded_t decode(logic [63:0] code);
    decoded_t result;
    logic [6:0] check = code[63:57];
    logic [5:0] syndrome;
    logic parity;
    int bit_index;
    check[1:0] = ~check[1:0];
    syndrome = check[5:0] ^ check_of(code[56:0]);
    parity = ^{check, code[56:0]};
    result.data = code[56:0];
    if (!parity && syndrome == 0) begin
      result.outcome = OUT_CLEAN;
    end else if (parity) begin
      result.outcome = OUT_CORRECTED;
      bit_index = data_bit_of(syndrome);
      if (bit_index >= 0)
        result.data[bit_index] = ~result.data[bit_index];
    end else begin
      result.outcome = OUT_UNCORRECTABLE;
    end
    return result;
  endfunction

  function automatic logic [31:0] header_word(int command, logic [7:0] sequence_number, int index);
    return {MARKER, 4'(command), sequence_number, 12'(index)};
  endfunction

  function automatic int packet_words(int command);
    case (command)
      CMD_WRITE, CMD_WRITE_RAW, CMD_SET_COUNTERS: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int answer_words(int command);
    case (command)
      CMD_READ, CMD_READ_COUNTERS, CMD_CLEAR_COUNTERS: return 4;
      default: return 2;
    endcase
  endfunction

endpackage
