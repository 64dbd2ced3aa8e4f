// Bank controller of one slice. The bank input register takes the lookup that the request crossbar
// delivers, or the pending configuration access in a slot that arrives empty, and drives the lower and
// upper SRAM. The read word is registered, then checked and corrected in the next cycle, and the result
// goes to the response crossbars or, for a configuration access, west on the return chain. After reset
// the bank writes the codeword of the empty entry into every row of both SRAMs.
module nbr_bank
  import nbr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  output logic                 table_ready,
  input  logic                 request_valid,
  input  logic [ROW_WIDTH-1:0] request_row,
  input  config_request_t      config_in,
  output config_request_t      config_out,
  output logic                 config_pending,
  output logic                 result_valid,
  output entry_result_t        result,
  input  config_return_t       return_in,
  output config_return_t       return_out,
  input  event_count_t         events_in,
  output event_count_t         events_out
);

  // Table initialization
  logic                     init_busy;
  logic [ADDRESS_WIDTH-1:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_busy <= init_row != '1;
      init_row <= init_row + 1'b1;
    end
  end

  assign table_ready = !init_busy;

  // Configuration request register of this slice. The codeword of a write to this bank stays here
  // until the SRAM has written it, because only one access is outstanding at a time.
  logic                  config_hit;
  logic                  config_load;
  logic                  forward_valid;
  logic [BANK_WIDTH-1:0] config_bank;
  logic                  config_write;
  logic [ROW_WIDTH-1:0]  config_row;
  logic [CODE_WIDTH-1:0] config_codeword;
  logic                  config_clk;
  logic                  take_config;

  assign config_hit = config_in.valid && config_in.bank == BANK_WIDTH'(BANK);
  assign config_load = config_in.valid || init_busy;

  nbr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_bank <= config_in.bank;
    config_write <= config_in.write;
    config_row <= config_in.row;
    config_codeword <= init_busy ? EMPTY_CODEWORD : config_in.codeword;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      forward_valid <= config_in.valid && !config_hit;
      config_pending <= config_hit || (config_pending && !take_config);
    end
  end

  assign config_out = '{
    valid:    forward_valid,
    bank:     config_bank,
    write:    config_write,
    row:      config_row,
    codeword: config_codeword
  };

  // Bank input register, stage 3. The alternative to a lookup (initialization or the pending
  // configuration access) is prepared from registers, so the crossbar output passes a single select.
  logic                     other_lower;
  logic                     other_upper;
  logic [ADDRESS_WIDTH-1:0] other_address;
  logic                     input_lookup;
  logic                     input_config;
  logic                     input_write;
  logic                     lower_enable;
  logic                     upper_enable;
  logic [ADDRESS_WIDTH-1:0] address;

  assign take_config = !request_valid && config_pending;
  assign other_lower = init_busy || (config_pending && !config_row[ROW_WIDTH-1]);
  assign other_upper = init_busy || (config_pending && config_row[ROW_WIDTH-1]);
  assign other_address = init_busy ? init_row : config_row[ADDRESS_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      input_lookup <= 1'b0;
      input_config <= 1'b0;
      lower_enable <= 1'b0;
      upper_enable <= 1'b0;
    end else begin
      input_lookup <= request_valid;
      input_config <= take_config;
      lower_enable <= request_valid ? !request_row[ROW_WIDTH-1] : other_lower;
      upper_enable <= request_valid ? request_row[ROW_WIDTH-1] : other_upper;
    end
  end

  always_ff @(posedge clk) begin
    input_write <= !request_valid && (init_busy || config_write);
    address <= request_valid ? request_row[ADDRESS_WIDTH-1:0] : other_address;
  end

  // SRAMs, stage 4
  logic [CODE_WIDTH-1:0] lower_data;
  logic [CODE_WIDTH-1:0] upper_data;

  nbr_sram_bank u_sram_lower (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (lower_enable),
    .write      (input_write),
    .address    (address),
    .write_data (config_codeword),
    .read_data  (lower_data)
  );

  nbr_sram_bank u_sram_upper (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (upper_enable),
    .write      (input_write),
    .address    (address),
    .write_data (config_codeword),
    .read_data  (upper_data)
  );

  logic sram_lookup;
  logic sram_config;
  logic sram_read;
  logic sram_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_lookup <= 1'b0;
      sram_config <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_lookup <= input_lookup;
      sram_config <= input_config;
      sram_read <= input_lookup || (input_config && !input_write);
    end
  end

  always_ff @(posedge clk) begin
    sram_upper <= upper_enable;
  end

  // Read data register, stage 5
  logic                  read_lookup;
  logic                  read_config;
  logic                  read_valid;
  logic [CODE_WIDTH-1:0] read_data;
  logic                  read_clk;

  nbr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sram_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_upper ? upper_data : lower_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_config <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_lookup <= sram_lookup;
      read_config <= sram_config;
      read_valid <= sram_read;
    end
  end

  // Check and correct, stage 6
  secded_result_t decoded;
  logic           result_config;
  logic           result_corrected;
  logic           event_corrected;
  logic           event_uncorrectable;
  logic           result_clk;

  assign decoded = secded_decode(read_data);

  nbr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.data <= decoded.data;
    result.uncorrectable <= decoded.uncorrectable;
    result_corrected <= decoded.corrected;
  end

  // Only lookup reads are counted, since a READ command reports its outcome in its answer. A read that is not the
  // agent's is a lookup's, and this form uses only registers that release 1.3 holds, so it could be made in metal.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_config <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      result_valid <= read_lookup;
      result_config <= read_config;
      event_corrected <= read_valid && !read_config && decoded.corrected;
      event_uncorrectable <= read_valid && !read_config && decoded.uncorrectable;
    end
  end

  // Return chain stage, west
  logic                  return_valid;
  logic                  return_load;
  logic                  return_corrected;
  logic                  return_uncorrectable;
  logic [DATA_WIDTH-1:0] return_data;
  logic                  return_clk;

  assign return_load = return_in.valid || result_config;

  nbr_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_load),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (result_config) begin
      return_corrected <= result_corrected;
      return_uncorrectable <= result.uncorrectable;
      return_data <= result.data;
    end else begin
      return_corrected <= return_in.corrected;
      return_uncorrectable <= return_in.uncorrectable;
      return_data <= return_in.data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_load;
    end
  end

  assign return_out = '{
    valid:         return_valid,
    corrected:     return_corrected,
    uncorrectable: return_uncorrectable,
    data:          return_data
  };

  // Error event sums, west
  always_ff @(posedge clk) begin
    if (reset) begin
      events_out <= '0;
    end else begin
      events_out.corrected <= events_in.corrected + EVENT_WIDTH'(event_corrected);
      events_out.uncorrectable <= events_in.uncorrectable + EVENT_WIDTH'(event_uncorrectable);
    end
  end

endmodule
