module htf_bank_queue
  import htf_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int BANK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // requests of column 2k
  input  logic [NUM_LINKS-1:0]      even_req_lo_valid,
  input  logic [NUM_LINKS-1:0]      even_req_hi_valid,
  input  logic [NUM_LINKS-1:0][4:0] even_req_row_lo,
  input  logic [NUM_LINKS-1:0][4:0] even_req_row_hi,
  input  logic [NUM_LINKS-1:0][2:0] even_req_layer,
  input  logic [NUM_LINKS-1:0][7:0] even_req_pointer,
  input  logic [NUM_LINKS-1:0]      even_req_parity,

  // requests of column 2k+1
  input  logic [NUM_LINKS-1:0]      odd_req_lo_valid,
  input  logic [NUM_LINKS-1:0]      odd_req_hi_valid,
  input  logic [NUM_LINKS-1:0][4:0] odd_req_row_lo,
  input  logic [NUM_LINKS-1:0][4:0] odd_req_row_hi,
  input  logic [NUM_LINKS-1:0][2:0] odd_req_layer,
  input  logic [NUM_LINKS-1:0][7:0] odd_req_pointer,
  input  logic [NUM_LINKS-1:0]      odd_req_parity,

  // event control
  input  logic                      evt_accept,
  input  logic                      evt_parity,
  input  logic                      drop_clear,

  // bank write port
  output logic                      bank_wr_en,
  output logic [6:0]                bank_wr_addr,
  output logic [63:0]               bank_wr_data,
  output logic [63:0]               bank_wr_mask,

  // event status
  output logic [127:0]              touched,
  output logic [1:0]                drop_seen,
  output logic [15:0]               drop_count
);

  localparam int REQUESTS = 4 * NUM_LINKS;
  localparam int COUNT_BITS = $clog2(REQUESTS + 1);
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int FIELD_BITS = 9;

  typedef struct packed {
    logic       parity;
    logic [2:0] layer;
    logic [7:0] pointer;
  } stub_t;

  typedef struct packed {
    logic       column;
    logic [4:0] row;
    stub_t      stub;
  } request_t;

  // a rank is one-hot over the queue offsets, and all zero from QUEUE_DEPTH on
  function automatic logic [QUEUE_DEPTH-1:0] rank_sum(input logic [QUEUE_DEPTH-1:0] first, input logic [QUEUE_DEPTH-1:0] second);
    rank_sum = '0;
    for (int x = 0; x < QUEUE_DEPTH; x++) begin
      for (int y = 0; x + y < QUEUE_DEPTH; y++) begin
        rank_sum[x+y] = rank_sum[x+y] | (first[x] & second[y]);
      end
    end
  endfunction

  logic [REQUESTS-1:0]                        request_valid;
  logic [REQUESTS-1:0][4:0]                   request_row;
  stub_t [NUM_LINKS-1:0]                      link_stub;
  logic                                       any_request;
  logic [NUM_LINKS-1:0][4:0][QUEUE_DEPTH-1:0] link_rank;
  logic [NUM_LINKS-1:0][QUEUE_DEPTH-1:0]      links_ahead;
  logic [REQUESTS-1:0][QUEUE_DEPTH-1:0]       request_rank;
  logic [REQUESTS-1:0]                        request_accepted;
  logic [1:0]                                 drop_parity;

  logic [NUM_LINKS-1:0][2:0]                  link_total;
  logic [COUNT_BITS-1:0]                      request_total;
  logic [FREE_BITS-1:0]                       free_count;
  logic signed [COUNT_BITS:0]                 excess;
  logic [COUNT_BITS-1:0]                      dropped;

  logic [QUEUE_DEPTH-1:0]                     occupied;
  logic [QUEUE_DEPTH-1:0]                     head;
  logic [QUEUE_DEPTH-1:0]                     tail;
  logic [QUEUE_DEPTH-1:0]                     run_end;
  request_t [QUEUE_DEPTH-1:0]                 entries;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]    slot_offset;
  logic [QUEUE_DEPTH-1:0]                     offset_free;
  logic [QUEUE_DEPTH-1:0][REQUESTS-1:0]       entry_select;
  logic [QUEUE_DEPTH-1:0][NUM_LINKS-1:0]      link_select;
  logic [QUEUE_DEPTH-1:0]                     entry_load;
  request_t [QUEUE_DEPTH-1:0]                 entry_next;

  logic                                       issue;
  request_t                                   head_entry;
  logic [6:0]                                 head_address;
  logic                                       head_first;
  logic [127:0]                               touched_set;
  logic [127:0]                               touched_keep;
  logic [1:0]                                 event_keep;

  logic                                       queue_enable;
  logic                                       queue_clk;
  logic [NUM_LAYERS-1:0][FIELD_BITS-1:0]      write_field;
  logic [NUM_LAYERS-1:0]                      write_field_mask;
  logic                                       write_whole;

  // requests in accept order: link, column, row
  // the requests of one link in a cycle all come from one stub, so its fields are taken once a link
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      request_valid[4*link] = even_req_lo_valid[link];
      request_valid[4*link+1] = even_req_hi_valid[link];
      request_valid[4*link+2] = odd_req_lo_valid[link];
      request_valid[4*link+3] = odd_req_hi_valid[link];
      request_row[4*link] = even_req_row_lo[link];
      request_row[4*link+1] = even_req_row_hi[link];
      request_row[4*link+2] = odd_req_row_lo[link];
      request_row[4*link+3] = odd_req_row_hi[link];
      if (even_req_lo_valid[link] | even_req_hi_valid[link]) begin
        link_stub[link] = {even_req_parity[link], even_req_layer[link], even_req_pointer[link]};
      end else begin
        link_stub[link] = {odd_req_parity[link], odd_req_layer[link], odd_req_pointer[link]};
      end
    end
  end

  assign any_request = |request_valid;

  // rank of each request, from the earlier links and the earlier requests of its own link
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_rank[link][0] = QUEUE_DEPTH'(1);
      for (int index = 0; index < 4; index++) begin
        link_rank[link][index+1] = request_valid[4*link+index] ? (link_rank[link][index] << 1) : link_rank[link][index];
      end
    end
  end

  always_comb begin
    logic [QUEUE_DEPTH-1:0] ahead;
    ahead = QUEUE_DEPTH'(1);
    for (int link = 0; link < NUM_LINKS; link++) begin
      links_ahead[link] = ahead;
      ahead = rank_sum(ahead, link_rank[link][4]);
    end
  end

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int index = 0; index < 4; index++) begin
        request_rank[4*link+index] = rank_sum(links_ahead[link], link_rank[link][index]);
      end
    end
  end

  // the occupied entries run from the head to just before the tail
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      run_end[slot] = occupied[(slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH] & ~occupied[slot];
    end
  end

  assign tail = (|run_end) ? run_end : head;

  // offset of each slot from the tail, and which offsets are free
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      for (int offset = 0; offset < QUEUE_DEPTH; offset++) begin
        slot_offset[slot][offset] = tail[(slot - offset + QUEUE_DEPTH) % QUEUE_DEPTH];
      end
    end
    for (int offset = 0; offset < QUEUE_DEPTH; offset++) begin
      offset_free[offset] = 1'b0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        offset_free[offset] = offset_free[offset] | (tail[slot] & ~occupied[(slot + offset) % QUEUE_DEPTH]);
      end
    end
  end

  // each free entry takes the request whose rank is its offset from the tail
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      entry_next[slot] = '0;
      for (int index = 0; index < REQUESTS; index++) begin
        entry_select[slot][index] = request_valid[index] & (|(request_rank[index] & slot_offset[slot]));
        entry_next[slot].row = entry_next[slot].row | (entry_select[slot][index] ? request_row[index] : '0);
        entry_next[slot].column = entry_next[slot].column | (entry_select[slot][index] & ((index % 4) >= 2));
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        link_select[slot][link] = |entry_select[slot][4*link +: 4];
        entry_next[slot].stub = entry_next[slot].stub | (link_select[slot][link] ? link_stub[link] : '0);
      end
      entry_load[slot] = ~occupied[slot] & (|entry_select[slot]);
    end
  end

  // drops
  always_comb begin
    drop_parity = '0;
    for (int index = 0; index < REQUESTS; index++) begin
      request_accepted[index] = request_valid[index] & (|(request_rank[index] & offset_free));
      drop_parity[1] = drop_parity[1] | (request_valid[index] & ~request_accepted[index] & link_stub[index/4].parity);
      drop_parity[0] = drop_parity[0] | (request_valid[index] & ~request_accepted[index] & ~link_stub[index/4].parity);
    end
  end

  always_comb begin
    request_total = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_total[link] = 3'(request_valid[4*link]) + 3'(request_valid[4*link+1]) + 3'(request_valid[4*link+2]) + 3'(request_valid[4*link+3]);
      request_total = request_total + COUNT_BITS'(link_total[link]);
    end
  end

  assign free_count = FREE_BITS'($countones(~occupied));
  assign excess = $signed({1'b0, request_total}) - $signed((COUNT_BITS+1)'(free_count));
  assign dropped = excess[COUNT_BITS] ? '0 : excess[COUNT_BITS-1:0];

  // head of the queue
  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      head_entry = head_entry | (head[slot] ? entries[slot] : '0);
    end
  end

  assign issue = |(head & occupied);
  assign head_address = {head_entry.stub.parity, head_entry.column, head_entry.row};
  assign head_first = ~touched[head_address];

  // queue control and bank write registers
  assign queue_enable = any_request | (|occupied) | bank_wr_en | ~rst_n;

  htf_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_enable),
    .test_enable(test_mode),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      occupied <= '0;
      head <= QUEUE_DEPTH'(1);
    end else begin
      occupied <= (occupied & ~head) | entry_load;
      if (issue) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
    end
  end

  // a free entry holds nothing, so it needs no load enable and its clock runs only while it is free
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : queue_slot
    logic     entry_clk;
    request_t entry;

    htf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (~occupied[slot] & any_request),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_next[slot];
    end

    assign entries[slot] = entry;
  end

  // first write of a cell stores the whole word, later writes only their field
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      bank_wr_en <= 1'b0;
    end else begin
      bank_wr_en <= issue;
    end
  end

  always_ff @(posedge queue_clk) begin
    bank_wr_addr <= head_address;
    write_whole <= head_first;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      write_field[layer] <= (head_entry.stub.layer == 3'(layer)) ? {1'b1, head_entry.stub.pointer} : '0;
      write_field_mask[layer] <= head_first | (head_entry.stub.layer == 3'(layer));
    end
  end

  assign bank_wr_data = {(64 - NUM_LAYERS * FIELD_BITS)'(0), write_field};

  always_comb begin
    bank_wr_mask = {64{write_whole}};
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      bank_wr_mask[layer*FIELD_BITS +: FIELD_BITS] = {FIELD_BITS{write_field_mask[layer]}};
    end
  end

  // touched bits and drop flags, cleared when an event opens on their half
  assign event_keep = ~({evt_parity, ~evt_parity} & {2{evt_accept}});
  assign touched_set = issue ? (128'd1 << head_address) : '0;
  assign touched_keep = {{64{event_keep[1]}}, {64{event_keep[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
      drop_seen <= '0;
    end else begin
      touched <= (touched | touched_set) & touched_keep;
      drop_seen <= (drop_seen | drop_parity) & event_keep;
    end
  end

  htf_sat_counter #(
    .INCREMENT_WIDTH(COUNT_BITS)
  ) u_drop_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .increment   (dropped),
    .clear_strobe(drop_clear),
    .count       (drop_count)
  );

endmodule
