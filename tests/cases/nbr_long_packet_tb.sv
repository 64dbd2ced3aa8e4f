// Configuration packets longer than their commands take
`timescale 1ns/1ps

module nbr_long_packet_tb;
  import nbr_tb_pkg::*;

  localparam int READY_LIMIT = 300;
  localparam int NOTICE_LIMIT = 1000;
  localparam int ANSWER_LIMIT = 500;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int INDEX = 12'h5A3;
  localparam logic [56:0] ENTRY = {1'b1, 8'h42, 48'h0123_4567_89AB};
  localparam logic [31:0] ENTRY_LOW = ENTRY[31:0];
  localparam logic [31:0] ENTRY_HIGH = {7'b0, ENTRY[56:32]};
  localparam logic [31:0] CORRECTED_COUNT = 32'h0001_2345;
  localparam logic [31:0] UNCORRECTABLE_COUNT = 32'h0000_0678;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [7:0]   lookup_ready;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;

  real          period_ns;
  longint       cycle = 0;
  int           packets = 0;
  logic [7:0]   sequence_number = 8'h00;

  nbr_table dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (8'h00),
    .lookup_index       (96'h0),
    .lookup_ready       (lookup_ready),
    .resp_valid         (),
    .resp_hit           (),
    .resp_uncorrectable (),
    .resp_mac           (),
    .resp_egress        (),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           ()
  );

  // Clock
  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "nbr_long_packet_tb stopped");
  endfunction

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run exceeded %0d cycles", WATCHDOG_CYCLES));
  end

  // Inputs change and outputs are read at the falling edge, so a transfer happens at the next rising edge exactly
  // when valid and ready are both high here.
  task automatic step();
    @(negedge clk);
  endtask

  function automatic string command_name(int command);
    case (command)
      CMD_READ: return "READ";
      CMD_WRITE: return "WRITE";
      CMD_READ_COUNTERS: return "READ_COUNTERS";
      CMD_CLEAR_COUNTERS: return "CLEAR_COUNTERS";
      CMD_SET_COUNTERS: return "SET_COUNTERS";
      default: return $sformatf("command %0d", command);
    endcase
  endfunction

  function automatic logic [31:0] next_header(int command);
    sequence_number++;
    return header_word(command, sequence_number, INDEX);
  endfunction

  // Packets
  task automatic send(string name, logic [31:0] words[$]);
    int waited;
    foreach (words[i]) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = words[i];
      cfg_in_last = i == words.size() - 1;
      waited = 0;
      while (cfg_in_ready !== 1'b1) begin
        step();
        if (++waited > ANSWER_LIMIT)
          fail($sformatf("%s: word %0d of %0d not taken in %0d cycles", name, i + 1, words.size(), ANSWER_LIMIT));
      end
      step();
    end
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  task automatic receive(string name, logic [31:0] expected[$], bit pressure);
    int waited = 0;
    int word = 0;
    bit held = 1'b0;
    logic [32:0] shown;
    while (word < expected.size()) begin
      cfg_out_ready = !pressure || waited % 4 == 3;
      if (cfg_in_ready !== 1'b0)
        fail($sformatf("%s: cfg_in_ready is high before the answer has been taken", name));
      if (held && (cfg_out_valid !== 1'b1 || {cfg_out_last, cfg_out_data} !== shown))
        fail($sformatf("%s: answer word %0d changed while held, was %h last %b, now valid %b %h last %b", name,
                       word + 1, shown[31:0], shown[32], cfg_out_valid, cfg_out_data, cfg_out_last));
      held = 1'b0;
      if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
        if (cfg_out_data !== expected[word] || cfg_out_last !== (word == expected.size() - 1))
          fail($sformatf("%s: answer word %0d is %h last %b, expected %h last %b", name, word + 1, cfg_out_data,
                         cfg_out_last, expected[word], word == expected.size() - 1));
        word++;
      end else if (cfg_out_valid === 1'b1) begin
        held = 1'b1;
        shown = {cfg_out_last, cfg_out_data};
      end
      step();
      if (++waited > ANSWER_LIMIT)
        fail($sformatf("%s: answer word %0d of %0d not seen in %0d cycles", name, word + 1, expected.size(),
                       ANSWER_LIMIT));
    end
    cfg_out_ready = 1'b1;
  endtask

  task automatic exchange(string name, logic [31:0] words[$], logic [31:0] expected[$], bit pressure);
    send(name, words);
    receive(name, expected, pressure);
    packets++;
  endtask

  task automatic check_table(string after, bit pressure);
    logic [31:0] header = next_header(CMD_READ);
    exchange({"READ after the ", after}, '{header}, '{header, ST_OK, ENTRY_LOW, ENTRY_HIGH}, pressure);
    header = next_header(CMD_READ_COUNTERS);
    exchange({"READ_COUNTERS after the ", after}, '{header}, '{header, ST_OK, CORRECTED_COUNT, UNCORRECTABLE_COUNT},
             pressure);
  endtask

  // Every word repeats the valid header, so a packet whose word count wraps past its cap looks well formed.
  task automatic long_packet(int command, int length, bit pressure);
    string name = $sformatf("%0d-word %s packet", length, command_name(command));
    logic [31:0] header = next_header(command);
    logic [31:0] words[$];
    repeat (length) words.push_back(header);
    exchange(name, words, '{header, ST_BAD_LENGTH}, pressure);
    check_table(name, !pressure);
  endtask

  // Reset and notice
  task automatic reset_block();
    int cycles = 0;
    int notice = 0;
    bit ready = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    step();
    if (lookup_ready !== 8'h00 || cfg_in_ready !== 1'b0)
      fail($sformatf("reset: lookup_ready %b cfg_in_ready %b after three edges", lookup_ready, cfg_in_ready));
    rst_n = 1'b1;
    while (notice < NOTICE_WORDS || !ready) begin
      step();
      cycles++;
      if (cfg_out_valid === 1'b1) begin
        notice++;
        if (cfg_out_data !== NOTICE_WORD || cfg_out_last !== (notice == NOTICE_WORDS))
          fail($sformatf("reset notice word %0d is %h last %b, expected %h last %b", notice, cfg_out_data,
                         cfg_out_last, NOTICE_WORD, notice == NOTICE_WORDS));
      end
      if (!ready && lookup_ready === 8'hFF && cfg_in_ready === 1'b1)
        ready = 1'b1;
      if (!ready && cycles >= READY_LIMIT)
        fail($sformatf("reset: lookup_ready %b cfg_in_ready %b %0d cycles after release", lookup_ready,
                       cfg_in_ready, cycles));
      if (cycles >= NOTICE_LIMIT)
        fail($sformatf("reset: %0d of %0d notice words in %0d cycles", notice, NOTICE_WORDS, NOTICE_LIMIT));
    end
  endtask

  initial begin
    int short_commands[3] = '{CMD_READ, CMD_READ_COUNTERS, CMD_CLEAR_COUNTERS};
    int long_commands[2] = '{CMD_WRITE, CMD_SET_COUNTERS};
    int long_lengths[4] = '{4, 5, 9, 11};
    logic [31:0] header;

    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    reset_block();

    // Known entry and counts
    header = next_header(CMD_WRITE);
    exchange("WRITE", '{header, ENTRY_LOW, ENTRY_HIGH}, '{header, ST_OK}, 1'b0);
    header = next_header(CMD_SET_COUNTERS);
    exchange("SET_COUNTERS", '{header, CORRECTED_COUNT, UNCORRECTABLE_COUNT}, '{header, ST_OK}, 1'b0);
    check_table("first writes", 1'b0);

    // Short commands
    foreach (short_commands[i])
      for (int length = 5; length <= 12; length++)
        long_packet(short_commands[i], length, (length + i) % 2 == 1);

    // Long commands
    foreach (long_commands[i])
      foreach (long_lengths[j])
        long_packet(long_commands[i], long_lengths[j], j % 2 == 0);

    // Counters still clear
    header = next_header(CMD_CLEAR_COUNTERS);
    exchange("CLEAR_COUNTERS", '{header}, '{header, ST_OK, CORRECTED_COUNT, UNCORRECTABLE_COUNT}, 1'b1);
    header = next_header(CMD_READ_COUNTERS);
    exchange("READ_COUNTERS after the clear", '{header}, '{header, ST_OK, 32'h0, 32'h0}, 1'b0);

    $display("nbr_long_packet_tb: %0d packets answered in %0d cycles", packets, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
