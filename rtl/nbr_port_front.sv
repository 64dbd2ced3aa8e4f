// Front end of one lookup port. An accepted lookup gets the next reorder tag and lands in the newest
// entry of a four-entry ingress buffer. In every cycle each entry whose bank queue has room moves into
// it, oldest first per bank, and the others stay in age order. The launch register is loaded with the
// head of the queue of the bank that the port meets in the next cycle, but a head that joined a
// non-empty queue gives up that turn once while the bank has a configuration access pending.
module nbr_port_front
  import nbr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   ready_clear,
  input  logic                   scan_en,
  input  logic                   table_ready,
  input  logic [BANK_WIDTH-1:0]  rotation,
  input  logic                   lookup_valid,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  output logic                   lookup_ready,
  input  logic [BANKS-1:0]       config_pending,
  input  logic                   tag_release,
  output logic                   launch_valid,
  output logic [ROW_WIDTH-1:0]   launch_row,
  output logic [TAG_WIDTH-1:0]   launch_tag
);

  localparam int WAITING = INGRESS_DEPTH - 1;
  localparam int TAG_COUNT_WIDTH = TAG_WIDTH + 1;

  typedef struct packed {
    logic [ROW_WIDTH-1:0]  row;
    logic [BANK_WIDTH-1:0] bank;
    logic [TAG_WIDTH-1:0]  tag;
  } ingress_entry_t;

  typedef struct packed {
    logic [ROW_WIDTH-1:0] row;
    logic [TAG_WIDTH-1:0] tag;
    logic                 flag;
  } queue_entry_t;

  // Tag allocation
  logic                       accept;
  logic [TAG_WIDTH-1:0]       next_tag;
  logic [TAG_COUNT_WIDTH-1:0] outstanding;
  logic [TAG_COUNT_WIDTH-1:0] outstanding_next;

  assign accept = lookup_valid && lookup_ready;
  assign outstanding_next = outstanding + TAG_COUNT_WIDTH'(accept) - TAG_COUNT_WIDTH'(tag_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= '0;
      outstanding <= '0;
    end else begin
      next_tag <= next_tag + TAG_WIDTH'(accept);
      outstanding <= outstanding_next;
    end
  end

  // Ingress buffer in age order, newest entry last
  ingress_entry_t           waiting [WAITING];
  logic [WAITING-1:0]       waiting_valid;
  ingress_entry_t           newest;
  logic                     newest_valid;
  ingress_entry_t           entry [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0] entry_valid;

  always_comb begin
    for (int i = 0; i < WAITING; i++) begin
      entry[i] = waiting[i];
    end
    entry[WAITING] = newest;
  end

  assign entry_valid = {newest_valid, waiting_valid};

  // Queue fill levels
  logic [COUNT_WIDTH-1:0] queue_count [BANKS];
  queue_entry_t           queue_head [BANKS];
  logic [BANKS-1:0]       queue_room;
  logic [BANKS-1:0]       queue_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_room[b] = queue_count[b] != COUNT_WIDTH'(QUEUE_DEPTH);
      queue_busy[b] = queue_count[b] != '0;
    end
  end

  // Moves into the bank queues, oldest first per bank
  logic [INGRESS_DEPTH-1:0] blocked;
  logic [INGRESS_DEPTH-1:0] move;
  logic [INGRESS_DEPTH-1:0] keep;

  always_comb begin
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked[i] = blocked[i] || (entry_valid[j] && entry[j].bank == entry[i].bank);
      end
      move[i] = entry_valid[i] && queue_room[entry[i].bank] && !blocked[i];
      keep[i] = entry_valid[i] && !move[i];
    end
  end

  // Compaction of the entries that stay
  logic [COUNT_WIDTH-1:0] position [INGRESS_DEPTH];
  logic [COUNT_WIDTH-1:0] remaining;
  ingress_entry_t         waiting_next [WAITING];
  logic [WAITING-1:0]     waiting_valid_next;

  always_comb begin
    remaining = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      position[i] = remaining;
      remaining = remaining + COUNT_WIDTH'(keep[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < WAITING; k++) begin
      waiting_next[k] = entry[k];
      for (int i = k + 1; i < INGRESS_DEPTH; i++) begin
        if (keep[i] && position[i] == COUNT_WIDTH'(k)) begin
          waiting_next[k] = entry[i];
        end
      end
      waiting_valid_next[k] = remaining > COUNT_WIDTH'(k);
    end
  end

  logic waiting_clk;

  nbr_clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (|entry_valid),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= waiting_next;
  end

  // The newest entry holds only while all four entries stay
  logic newest_clk;

  nbr_clock_gate u_newest_gate (
    .clk       (clk),
    .enable    (lookup_ready),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest <= {lookup_index, next_tag};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= '0;
      newest_valid <= 1'b0;
    end else begin
      waiting_valid <= waiting_valid_next;
      newest_valid <= lookup_ready ? lookup_valid : remaining == COUNT_WIDTH'(INGRESS_DEPTH);
    end
  end

  // Lookup ready, without counting the next cycle's moves
  logic [COUNT_WIDTH-1:0] occupancy_next;

  assign occupancy_next = remaining + COUNT_WIDTH'(accept);

  always_ff @(posedge clk) begin
    if (ready_clear) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= table_ready && occupancy_next < COUNT_WIDTH'(INGRESS_DEPTH) && !outstanding_next[TAG_WIDTH];
    end
  end

  // Queue entries from the ingress buffer
  logic [BANKS-1:0] push;
  logic [BANKS-1:0] pop;
  queue_entry_t     push_entry [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push[b] = 1'b0;
      push_entry[b] = '0;
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        if (move[i] && entry[i].bank == BANK_WIDTH'(b)) begin
          push[b] = 1'b1;
          push_entry[b].row = entry[i].row;
          push_entry[b].tag = entry[i].tag;
        end
      end
      // A head that leaves in this edge is not ahead of the new entry, so the flag counts the queue after the pop.
      push_entry[b].flag = queue_count[b] != COUNT_WIDTH'(pop[b]);
    end
  end

  // Slot select for the next cycle's bank
  logic [BANK_WIDTH-1:0] slot_bank;
  logic [BANKS-1:0]      pending_seen;
  queue_entry_t          slot_head;
  logic                  slot_yield;
  logic                  launch_next;
  logic [BANKS-1:0]      yield;

  assign slot_bank = rotation + BANK_WIDTH'(PORT + 1);
  assign slot_head = queue_head[slot_bank];
  assign slot_yield = queue_busy[slot_bank] && slot_head.flag && pending_seen[slot_bank];
  assign launch_next = queue_busy[slot_bank] && !slot_yield;

  always_comb begin
    pop = '0;
    yield = '0;
    pop[slot_bank] = launch_next;
    yield[slot_bank] = slot_yield;
  end

  always_ff @(posedge clk) begin
    pending_seen <= config_pending;
  end

  // Bank queues. A push shifts every entry of the queue up by one behind one clock gate, so the entries need no
  // write select, and the head is the entry at the fill level. A yield is kept per queue, so the head's flag reads
  // as clear from its yield until it launches.
  for (genvar b = 0; b < BANKS; b++) begin : gen_queue
    queue_entry_t           entries [QUEUE_DEPTH];
    logic [COUNT_WIDTH-1:0] count;
    logic                   head_yielded;
    queue_entry_t           head_entry;
    logic                   queue_clk;

    nbr_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (push[b]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entries[0] <= push_entry[b];
      for (int k = 1; k < QUEUE_DEPTH; k++) begin
        entries[k] <= entries[k-1];
      end
    end

    always_comb begin
      head_entry = '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (count == COUNT_WIDTH'(k + 1)) begin
          head_entry = entries[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        head_yielded <= 1'b0;
      end else begin
        count <= count + COUNT_WIDTH'(push[b]) - COUNT_WIDTH'(pop[b]);
        head_yielded <= (head_yielded || yield[b]) && !pop[b];
      end
    end

    assign queue_count[b] = count;
    assign queue_head[b] = '{row: head_entry.row, tag: head_entry.tag, flag: head_entry.flag && !head_yielded};
  end

  // Launch register
  logic launch_clk;

  nbr_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch_next),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_row <= slot_head.row;
    launch_tag <= slot_head.tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch_next;
    end
  end

endmodule
