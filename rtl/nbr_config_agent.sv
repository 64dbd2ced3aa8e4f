// Configuration agent. The words of a packet on cfg_in load the header, low and high registers, and
// the packet is checked in the cycle after its last word. An entry access goes east to its bank on the
// request bus and is answered once the bank's result comes back on the return chain. Counter commands
// wait until the events of every lookup already answered have reached the counters, and after every
// reset the reset notice leaves ahead of any answer.
module nbr_config_agent
  import nbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ready_clear,
  input  logic                  scan_en,
  input  logic                  table_ready,
  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  input  logic [WORD_WIDTH-1:0] cfg_in_data,
  input  logic                  cfg_in_last,
  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,
  output logic [WORD_WIDTH-1:0] cfg_out_data,
  output logic                  cfg_out_last,
  output config_request_t       config_request,
  input  config_return_t        config_return,
  input  event_count_t          events
);

  // An event of bank 7 reaches the counters BANKS + 2 edges after its corrected register, and the
  // lookup's response is seen 5 edges after that register. The counters are therefore read, cleared
  // or loaded BANKS - 4 cycles after the cycle in which the packet is checked, so that every read
  // answered before the packet's last word is counted first.
  localparam int DRAIN_CYCLES = BANKS - 4;
  localparam int DRAIN_WIDTH = 2;
  localparam int WORD_COUNT_WIDTH = 3;
  localparam int NOTICE_WIDTH = 3;

  typedef enum logic [2:0] {
    RECEIVE,
    DECODE,
    ACCESS,
    DRAIN,
    ANSWER,
    FINISH
  } agent_state_t;

  // The state stays binary: a recoded state would lose the split of the control below.
  (* fsm_encoding = "none" *) agent_state_t state;

  // Packet words
  // The word registers load on cfg_in_valid, whose pin leaves little of the period at 1.33 GHz, so take_word holds
  // cfg_in_ready and the decoded word count together, one flag per word register. The flag chooses between the pin
  // and the register first, and cfg_in_valid chooses last, through a select that synthesis maps apart, so that the
  // pin passes one select behind its fanout to the 96 registers (run 26: six gates, -21.6 ps on global routes).
  logic [WORD_COUNT_WIDTH-1:0] word_count;
  logic [2:0]                  take_word;
  logic [WORD_WIDTH-1:0]       header;
  logic [WORD_WIDTH-1:0]       low_word;
  logic [WORD_WIDTH-1:0]       high_word;

  logic [2:0][WORD_WIDTH-1:0] words_held;
  logic [2:0][WORD_WIDTH-1:0] words_taken;
  logic [2:0][WORD_WIDTH-1:0] words_next;

  assign words_held = {high_word, low_word, header};

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      words_taken[word] = take_word[word] ? cfg_in_data : words_held[word];
    end
  end

  nbr_late_select #(
    .WIDTH (3 * WORD_WIDTH)
  ) u_word_select (
    .select  (cfg_in_valid),
    .choices ({words_taken, words_held}),
    .chosen  (words_next)
  );

  always_ff @(posedge clk) begin
    header <= words_next[0];
    low_word <= words_next[1];
    high_word <= words_next[2];
  end

  logic restart;

  assign restart = reset || state == FINISH;

  // Packet checks, in the order of the status codes
  logic [3:0] command;
  logic       marker_ok;
  logic       command_ok;
  logic       short_command;
  logic       length_ok;
  logic       packet_ok;
  logic [3:0] check_status;
  logic       entry_command;
  logic       counter_command;
  logic       long_answer;

  assign command = header[23:20];
  assign marker_ok = header[31:24] == MARKER;
  assign command_ok = command >= COMMAND_READ && command <= COMMAND_SET_COUNTERS;
  assign short_command = command == COMMAND_READ || command == COMMAND_READ_COUNTERS
                         || command == COMMAND_CLEAR_COUNTERS;
  assign length_ok = word_count == (short_command ? 3'd1 : 3'd3);
  assign packet_ok = marker_ok && command_ok && length_ok;
  assign entry_command = command <= COMMAND_WRITE_RAW;
  assign counter_command = command >= COMMAND_READ_COUNTERS;
  assign long_answer = packet_ok && short_command;

  always_comb begin
    if (!marker_ok) begin
      check_status = STATUS_BAD_HEADER;
    end else if (!command_ok) begin
      check_status = STATUS_BAD_COMMAND;
    end else if (!length_ok) begin
      check_status = STATUS_BAD_LENGTH;
    end else begin
      check_status = STATUS_OK;
    end
  end

  // Answer output
  logic                    load_output;
  logic [NOTICE_WIDTH-1:0] notice_left;
  logic                    send_notice;
  logic                    send_answer;
  logic [1:0]              pointer;
  logic                    answer_long;
  logic                    answer_last;
  logic [3:0]              status;
  logic [WORD_WIDTH-1:0]   result_low;
  logic [WORD_WIDTH-1:0]   result_high;
  logic [WORD_WIDTH-1:0]   answer_word;

  assign load_output = !cfg_out_valid || cfg_out_ready;
  assign send_notice = notice_left != '0;
  assign send_answer = !send_notice && state == ANSWER;
  assign answer_last = pointer == (answer_long ? 2'd3 : 2'd1);

  always_comb begin
    case (pointer)
      2'd0: answer_word = header;
      2'd1: answer_word = WORD_WIDTH'(status);
      2'd2: answer_word = result_low;
      default: answer_word = result_high;
    endcase
  end

  // Control
  logic                   drain_done;
  logic [DRAIN_WIDTH-1:0] drain_count;

  assign drain_done = drain_count == '0;

  // Next control for one value of each late input
  // valid, last and load stand for cfg_in_valid, cfg_in_last and load_output. take_word compares the word count
  // before the increment, and the resets are folded in, so that no gate follows the selection below. The word count
  // goes with them, since it counts on cfg_in_valid.
  typedef struct packed {
    agent_state_t                state;
    logic                        ready;
    logic [2:0]                  take_word;
    logic [WORD_COUNT_WIDTH-1:0] word_count;
  } control_t;

  function automatic control_t control_for(input logic valid, input logic last, input logic load);
    control_t next;
    logic     taken;
    logic     step;

    taken = valid && cfg_in_ready;
    step = taken && word_count != 3'd4;

    next.state = state;
    unique case (state)
      RECEIVE: begin
        if (taken && last) begin
          next.state = DECODE;
        end
      end
      DECODE: begin
        if (packet_ok && entry_command) begin
          next.state = ACCESS;
        end else if (packet_ok && counter_command) begin
          next.state = DRAIN;
        end else begin
          next.state = ANSWER;
        end
      end
      ACCESS: begin
        if (config_return.valid) begin
          next.state = ANSWER;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          next.state = ANSWER;
        end
      end
      ANSWER: begin
        if (send_answer && load && answer_last) begin
          next.state = FINISH;
        end
      end
      FINISH: begin
        if (load) begin
          next.state = RECEIVE;
        end
      end
    endcase
    if (reset) begin
      next.state = RECEIVE;
    end

    next.ready = table_ready && ((state == RECEIVE && !(taken && last)) || (state == FINISH && load));
    for (int word = 0; word < 3; word++) begin
      if (restart) begin
        next.take_word[word] = next.ready && word == 0;
      end else if (step) begin
        next.take_word[word] = next.ready && word_count == WORD_COUNT_WIDTH'(word - 1);
      end else begin
        next.take_word[word] = next.ready && word_count == WORD_COUNT_WIDTH'(word);
      end
    end
    if (ready_clear) begin
      next.ready = 1'b0;
      next.take_word = '0;
    end

    next.word_count = word_count;
    if (restart) begin
      next.word_count = '0;
    end else if (step) begin
      next.word_count = word_count + 1'b1;
    end
    return next;
  endfunction

  // Control decoded ahead of the late inputs
  // cfg_in_valid, cfg_in_last and cfg_out_ready keep little of the period at 1.33 GHz, and their hold checks ask
  // for nearly as much delay as their setup allows, so every path from them must be short and about as long as the
  // others. The control is therefore decoded from registers for each value of those inputs, and the inputs only
  // select, the stream inputs first and the answer load last. Each select is a module that synthesis maps apart,
  // because ABC sees no input delays: mapped with the decodes, or as one select of eight, the late inputs went to
  // the front (run 25: four gates behind load_output).
  control_t [2:0] stalled;
  control_t [2:0] loaded;
  control_t [1:0] received;
  control_t       control_next;

  always_comb begin
    for (int stream = 0; stream < 3; stream++) begin
      stalled[stream] = control_for(stream != 0, stream == 2, 1'b0);
      loaded[stream] = control_for(stream != 0, stream == 2, 1'b1);
    end
  end

  nbr_late_select #(
    .WIDTH        (2 * $bits(control_t)),
    .SELECT_WIDTH (2)
  ) u_input_select (
    .select  ({cfg_in_valid, cfg_in_last}),
    .choices ({loaded[2], stalled[2], loaded[1], stalled[1], loaded[0], stalled[0], loaded[0], stalled[0]}),
    .chosen  (received)
  );

  nbr_late_select #(
    .WIDTH ($bits(control_t))
  ) u_load_select (
    .select  (load_output),
    .choices (received),
    .chosen  (control_next)
  );

  always_ff @(posedge clk) begin
    state <= control_next.state;
    cfg_in_ready <= control_next.ready;
    take_word <= control_next.take_word;
    word_count <= control_next.word_count;
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES - 1);
      answer_long <= long_answer;
    end else if (state == DRAIN) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // Request register, first stage of the request bus
  logic                  request_load;
  logic                  request_valid;
  logic [BANK_WIDTH-1:0] request_bank;
  logic                  request_write;
  logic [ROW_WIDTH-1:0]  request_row;
  logic [CODE_WIDTH-1:0] request_codeword;
  logic                  request_clk;

  assign request_load = state == DECODE && packet_ok && entry_command;

  nbr_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_bank <= header[BANK_WIDTH-1:0];
    request_row <= header[INDEX_WIDTH-1:BANK_WIDTH];
    request_write <= command != COMMAND_READ;
    if (command == COMMAND_WRITE) begin
      request_codeword <= secded_encode({high_word[DATA_WIDTH-WORD_WIDTH-1:0], low_word});
    end else begin
      request_codeword <= {high_word, low_word};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_load;
    end
  end

  assign config_request = '{
    valid:    request_valid,
    bank:     request_bank,
    write:    request_write,
    row:      request_row,
    codeword: request_codeword
  };

  // Status word
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      status <= check_status;
    end else if (state == ACCESS && command == COMMAND_READ) begin
      if (config_return.uncorrectable) begin
        status <= STATUS_UNCORRECTABLE;
      end else if (config_return.corrected) begin
        status <= STATUS_CORRECTED;
      end else begin
        status <= STATUS_OK;
      end
    end
  end

  // Error counters
  logic                     snapshot;
  logic                     clear_counts;
  logic                     set_counts;
  logic [COUNTER_WIDTH-1:0] corrected_count;
  logic [COUNTER_WIDTH-1:0] uncorrectable_count;

  assign snapshot = state == DRAIN && drain_done;
  assign clear_counts = snapshot && command == COMMAND_CLEAR_COUNTERS;
  assign set_counts = snapshot && command == COMMAND_SET_COUNTERS;

  // Saturating add of up to 15 events
  // The events only reach the low bits' adder. Its carry selects between the upper bits and their increment, which
  // come straight from the registers, so the increment's carry chain is off the path from the events.
  function automatic logic [COUNTER_WIDTH-1:0] add_events(
    input logic [COUNTER_WIDTH-1:0] count,
    input logic [EVENT_WIDTH-1:0]   events
  );
    logic [EVENT_WIDTH:0]               low_sum;
    logic [COUNTER_WIDTH-EVENT_WIDTH-1:0] upper;
    logic [COUNTER_WIDTH-EVENT_WIDTH-1:0] upper_next;
    low_sum = {1'b0, count[EVENT_WIDTH-1:0]} + {1'b0, events};
    upper = count[COUNTER_WIDTH-1:EVENT_WIDTH];
    upper_next = upper + 1'b1;
    if (!low_sum[EVENT_WIDTH]) begin
      return {upper, low_sum[EVENT_WIDTH-1:0]};
    end
    if (&upper) begin
      return '1;
    end
    return {upper_next, low_sum[EVENT_WIDTH-1:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else if (set_counts) begin
      corrected_count <= add_events(low_word, events.corrected);
      uncorrectable_count <= add_events(high_word, events.uncorrectable);
    end else if (clear_counts) begin
      corrected_count <= COUNTER_WIDTH'(events.corrected);
      uncorrectable_count <= COUNTER_WIDTH'(events.uncorrectable);
    end else begin
      corrected_count <= add_events(corrected_count, events.corrected);
      uncorrectable_count <= add_events(uncorrectable_count, events.uncorrectable);
    end
  end

  // Answer words after the status
  logic result_load;
  logic result_clk;

  assign result_load = (state == ACCESS && config_return.valid) || (snapshot && answer_long);

  nbr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == ACCESS) begin
      result_low <= config_return.data[WORD_WIDTH-1:0];
      result_high <= WORD_WIDTH'(config_return.data[DATA_WIDTH-1:WORD_WIDTH]);
    end else begin
      result_low <= corrected_count;
      result_high <= uncorrectable_count;
    end
  end

  // Output registers, loaded straight from cfg_out_ready
  // The answer word sits behind a clock gate enabled by the load, so cfg_out_ready drives the gate and a few
  // control registers rather than a select in front of each data bit.
  logic output_clk;

  nbr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cfg_out_data <= send_notice ? NOTICE_WORD : answer_word;
  end

  // Answer control, selected by load_output like the control above
  typedef struct packed {
    logic                    valid;
    logic                    last;
    logic [NOTICE_WIDTH-1:0] notice_left;
    logic [1:0]              pointer;
  } answer_t;

  answer_t [1:0] answer_choices;
  answer_t       answer_next;

  always_comb begin
    answer_choices[0] = '{valid: cfg_out_valid, last: cfg_out_last, notice_left: notice_left, pointer: pointer};
    answer_choices[1] = answer_choices[0];
    answer_choices[1].valid = send_notice || send_answer;
    answer_choices[1].last = send_notice ? notice_left == NOTICE_WIDTH'(1) : answer_last;
    if (send_notice) begin
      answer_choices[1].notice_left = notice_left - 1'b1;
    end
    if (send_answer) begin
      answer_choices[1].pointer = answer_last ? '0 : pointer + 1'b1;
    end
    if (reset) begin
      answer_choices[0] = '{valid: 1'b0, last: 1'b0, notice_left: NOTICE_WIDTH'(NOTICE_LENGTH), pointer: '0};
      answer_choices[1] = answer_choices[0];
    end
  end

  nbr_late_select #(
    .WIDTH ($bits(answer_t))
  ) u_answer_select (
    .select  (load_output),
    .choices (answer_choices),
    .chosen  (answer_next)
  );

  always_ff @(posedge clk) begin
    {cfg_out_valid, cfg_out_last, notice_left, pointer} <= answer_next;
  end

endmodule
