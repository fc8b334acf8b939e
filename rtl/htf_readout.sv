module htf_readout
  import htf_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          rd_start,
  input  logic                          rd_parity,
  input  logic [15:0]                   rd_event,
  input  logic [2:0]                    rd_threshold,
  input  logic [NUM_BANKS-1:0][127:0]   touched,
  input  logic [NUM_BANKS-1:0][1:0]     drop_seen,
  input  logic [3:0][1:0]               overflow_seen,
  output logic [NUM_BANKS-1:0]          bank_rd_en,
  output logic [NUM_BANKS-1:0][6:0]     bank_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0][63:0]    bank_rd_data,
  input  logic [3:0][63:0]              store_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    store_rd_en,
  output logic [3:0][6:0]               store_rd_addr,
  input  logic                          cand_clear,
  output logic [63:0]                   trk_data,
  output logic                          trk_valid,
  output logic [15:0]                   cand_overflow_count
);

  // bits 63:54 of a cell word and 63:51 of a stub word are always zero
  localparam int CELL_BITS = 54;
  localparam int STUB_BITS = 51;
  localparam int SETTLE_CYCLES = 5;
  localparam int COUNT_BITS = $clog2(NUM_BANKS + 1);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    SETTLE,
    WALK
  } state_t;

  state_t state;
  logic   gated_clk;
  logic   clock_enable;

  // first pass control
  logic [6:0] scan_count;
  logic       scan_issue;
  logic       scan_issue_row_zero;
  logic       scan_data;
  logic       scan_data_row_zero;
  logic       scan_flag;
  logic       scan_flag_row_zero;
  logic       count_valid;
  logic       sum_valid;
  logic [2:0] settle_count;

  // first pass datapath, one scanner a bank
  logic [NUM_BANKS-1:0][CELL_BITS-1:0] scan_word;
  logic [NUM_BANKS-1:0]                scan_equal;
  logic [NUM_BANKS-1:0]                scan_enough;
  logic [NUM_BANKS-1:0]                scan_previous;
  logic [NUM_BANKS-1:0]                scan_candidate;
  logic [NUM_BANKS-1:0]                scan_new_flag;
  logic [NUM_BANKS-1:0][63:0]          flags;
  logic [NUM_BANKS-1:0]                flag_column;
  logic [COUNT_BITS-1:0]               flag_sum;
  logic [COUNT_BITS-1:0]               flag_sum_comb;
  logic [10:0]                         found;

  // candidate search
  logic [NUM_BANKS-1:0]      bank_any;
  logic [NUM_BANKS-1:0][5:0] bank_first;
  logic [NUM_BANKS-1:0]      bank_lower;
  logic [NUM_BANKS-1:0]      bank_pick;
  logic                      search_any;
  logic [3:0]                search_bank;
  logic [5:0]                search_index;
  logic [3:0]                search_bank_comb;
  logic [5:0]                search_index_comb;

  // cell fetch
  logic                        fire;
  logic [2:0]                  fetch_stage;
  logic                        fetch_busy;
  logic [3:0]                  fetch_bank;
  logic [5:0]                  fetch_index;
  logic [NUM_BANKS-1:0]        fetch_select;
  logic [63:0]                 clear_select;
  logic [CELL_BITS-1:0]        fetch_word;
  logic [5:0]                  picked;
  logic                        next_valid;
  logic [5:0]                  next_mask;
  logic [5:0][7:0]             next_pointer;
  logic [3:0]                  next_bank;
  logic [5:0]                  next_index;

  // word generator
  logic                        take;
  logic                        walk_done;
  logic                        walk_first;
  logic [5:0]                  current_mask;
  logic [5:0][7:0]             current_pointer;
  logic [2:0]                  stub_layer;
  logic [7:0]                  stub_pointer;
  logic [10:0]                 overflow_increment;
  logic [4:0]                  trailer_flags;

  // output pipeline
  logic                        p0_valid;
  logic                        p0_stub;
  logic [1:0]                  p0_link;
  logic [63:0]                 p0_word;
  logic                        p1_valid;
  logic                        p1_stub;
  logic [1:0]                  p1_link;
  logic [63:0]                 p1_word;
  logic                        p2_valid;
  logic                        p2_stub;
  logic [1:0]                  p2_link;
  logic [63:0]                 p2_word;
  logic [3:0][STUB_BITS-1:0]   store_word;

  // clock gate, open from the start pulse until the trailer is in the output register
  assign clock_enable = (state != IDLE) | rd_start | p0_valid | p1_valid;

  htf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_count <= 7'd0;
      settle_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (rd_start) begin
            state <= SCAN;
            scan_count <= 7'd1;
          end
        end
        SCAN: begin
          scan_count <= scan_count + 7'd1;
          if (scan_count == 7'd63) begin
            state <= SETTLE;
            settle_count <= 3'd0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (current_mask == 6'd0 && !next_valid && walk_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // first pass tokens: read issued, data at the bank port, flag computed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_issue <= 1'b0;
      scan_data <= 1'b0;
      scan_flag <= 1'b0;
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      scan_issue <= (state == IDLE && rd_start) || (state == SCAN);
      scan_data <= scan_issue;
      scan_flag <= scan_data;
      count_valid <= scan_flag;
      sum_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_issue_row_zero <= (state == IDLE) || (state == SCAN && scan_count == 7'd32);
    scan_data_row_zero <= scan_issue_row_zero;
    scan_flag_row_zero <= scan_data_row_zero;
  end

  // bank reads: 64 in a row in the first pass, one for each fetch in the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        bank_rd_en[k] <= (state == IDLE && rd_start) || (state == SCAN) || (fire && search_bank == 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (state == WALK) begin
        bank_rd_addr[k] <= {rd_parity, search_index};
      end else if (state == SCAN) begin
        bank_rd_addr[k] <= {rd_parity, scan_count[5:0]};
      end else begin
        bank_rd_addr[k] <= {rd_parity, 6'd0};
      end
    end
  end

  // scanners: capture each word with its test against the row before
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      scan_word[k] <= bank_rd_data[k][CELL_BITS-1:0];
      scan_equal[k] <= (bank_rd_data[k][CELL_BITS-1:0] == scan_word[k]);
      scan_enough[k] <= (layer_count(bank_rd_data[k][CELL_BITS-1:0]) >= rd_threshold);
    end
  end

  // the flag register is loaded with the half's touched bits and shifted right once a row,
  // so bit 0 is the touched bit of the row under test and the flags fill in from bit 63
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      scan_candidate[k] = flags[k][0] & scan_enough[k];
      scan_new_flag[k] = scan_candidate[k] & ~(scan_previous[k] & scan_equal[k] & ~scan_flag_row_zero);
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      clear_select[i] = (fetch_index == 6'(i));
    end
    for (int k = 0; k < NUM_BANKS; k++) begin
      fetch_select[k] = (fetch_bank == 4'(k));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (state == IDLE) begin
        flags[k] <= rd_parity ? touched[k][127:64] : touched[k][63:0];
      end else if (scan_flag) begin
        flags[k] <= {scan_new_flag[k], flags[k][63:1]};
        scan_previous[k] <= scan_candidate[k];
      end else if (fetch_stage[0] && fetch_select[k]) begin
        flags[k] <= flags[k] & ~clear_select;
      end
    end
  end

  // candidates found
  always_comb begin
    flag_sum_comb = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      flag_sum_comb = flag_sum_comb + COUNT_BITS'(flag_column[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    flag_column <= scan_new_flag;
    flag_sum <= flag_sum_comb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 11'd0;
    end else if (state == IDLE && rd_start) begin
      found <= 11'd0;
    end else if (sum_valid) begin
      found <= found + 11'(flag_sum);
    end
  end

  // search, first stage: lowest flag of each bank
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_any[k] <= |flags[k];
      bank_first[k] <= lowest_index(flags[k]);
    end
  end

  // search, second stage: lowest bank with a flag
  always_comb begin
    search_bank_comb = 4'd0;
    search_index_comb = 6'd0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_lower[k] = |(bank_any & ((NUM_BANKS'(1) << k) - NUM_BANKS'(1)));
    end
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_pick[k] = bank_any[k] & ~bank_lower[k];
      search_bank_comb = search_bank_comb | (bank_pick[k] ? 4'(k) : 4'd0);
      search_index_comb = search_index_comb | (bank_pick[k] ? bank_first[k] : 6'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    search_any <= |bank_any;
    search_bank <= search_bank_comb;
    search_index <= search_index_comb;
  end

  // a fetch clears its flag one edge after it starts, and the search registers show the
  // clear two edges later, which is when the fetch ends and the next one may start
  assign take = (state == WALK) && (current_mask == 6'd0) && next_valid;
  assign fire = (state == WALK) && search_any && (picked != 6'(MAX_CANDIDATES)) && !fetch_busy && (!next_valid || take);
  assign walk_done = !fetch_busy && (!search_any || picked == 6'(MAX_CANDIDATES));
  assign fetch_busy = |fetch_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stage <= 3'd0;
      picked <= 6'd0;
      next_valid <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], fire};
      if (state == IDLE) begin
        picked <= 6'd0;
      end else if (fire) begin
        picked <= picked + 6'd1;
      end
      if (fetch_stage[2]) begin
        next_valid <= 1'b1;
      end else if (take || state == IDLE) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fire) begin
      fetch_bank <= search_bank;
      fetch_index <= search_index;
    end
  end

  always_comb begin
    fetch_word = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      fetch_word = fetch_word | (fetch_select[k] ? scan_word[k] : '0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_stage[2]) begin
      next_bank <= fetch_bank;
      next_index <= fetch_index;
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        next_mask[layer] <= fetch_word[9*layer+8];
        next_pointer[layer] <= fetch_word[9*layer +: 8];
      end
    end
  end

  // word generator: header on take, then one stub a cycle in layer order
  always_comb begin
    stub_layer = 3'd0;
    for (int layer = NUM_LAYERS - 1; layer >= 0; layer--) begin
      if (current_mask[layer]) begin
        stub_layer = 3'(layer);
      end
    end
    stub_pointer = current_pointer[stub_layer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_mask <= 6'd0;
      p0_valid <= 1'b0;
      p0_stub <= 1'b0;
      store_rd_en <= 4'd0;
    end else begin
      p0_valid <= 1'b0;
      p0_stub <= 1'b0;
      store_rd_en <= 4'd0;
      if (state == WALK) begin
        if (current_mask != 6'd0) begin
          current_mask <= current_mask & (current_mask - 6'd1);
          p0_valid <= 1'b1;
          p0_stub <= 1'b1;
          for (int link = 0; link < NUM_LINKS; link++) begin
            store_rd_en[link] <= (stub_pointer[7:6] == 2'(link));
          end
        end else if (next_valid) begin
          current_mask <= next_mask;
          p0_valid <= 1'b1;
        end else if (walk_done) begin
          p0_valid <= 1'b1;
        end
      end else begin
        current_mask <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      store_rd_addr[link] <= {rd_parity, stub_pointer[5:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      current_pointer <= next_pointer;
    end
    p0_link <= stub_pointer[7:6];
    if (current_mask == 6'd0) begin
      p0_word <= next_valid ? header_word(next_bank, next_index, next_mask) : trailer_word();
    end
  end

  // trailer fields, fixed once the first pass is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_first <= 1'b0;
      overflow_increment <= 11'd0;
    end else begin
      walk_first <= (state == SETTLE) && (settle_count == 3'(SETTLE_CYCLES - 1));
      overflow_increment <= (walk_first && found > 11'(MAX_CANDIDATES)) ? found - 11'(MAX_CANDIDATES) : 11'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == SETTLE) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        trailer_flags[link+1] <= overflow_seen[link][rd_parity];
      end
      trailer_flags[0] <= drop_any(drop_seen, rd_parity);
    end
  end

  htf_sat_counter #(
    .INCREMENT_WIDTH(11)
  ) u_cand_overflow (
    .clk         (clk),
    .rst_n       (rst_n),
    .increment   (overflow_increment),
    .clear_strobe(cand_clear),
    .count       (cand_overflow_count)
  );

  // stub words come back two edges after their read, so headers and trailers wait as long
  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      store_word[link] <= store_rd_data[link][STUB_BITS-1:0];
    end
    p1_stub <= p0_stub;
    p1_link <= p0_link;
    p1_word <= p0_word;
    p2_stub <= p1_stub;
    p2_link <= p1_link;
    p2_word <= p1_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      trk_valid <= 1'b0;
      trk_data <= 64'd0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      trk_valid <= p2_valid;
      if (!p2_valid) begin
        trk_data <= 64'd0;
      end else if (p2_stub) begin
        trk_data <= {WORD_STUB, 11'd0, store_word[p2_link]};
      end else begin
        trk_data <= p2_word;
      end
    end
  end

  function automatic logic [2:0] layer_count(input logic [CELL_BITS-1:0] word);
    logic [2:0] total;
    total = 3'd0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      total = total + 3'(word[9*layer+8]);
    end
    return total;
  endfunction

  // two levels of eight, to keep the encoder shallow
  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      group_any[g] = |bits[8*g +: 8];
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g+b]) begin
          group_first[g] = 3'(b);
        end
      end
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_first[group]};
  endfunction

  function automatic logic drop_any(input logic [NUM_BANKS-1:0][1:0] seen, input logic parity);
    logic any;
    any = 1'b0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      any = any | seen[k][parity];
    end
    return any;
  endfunction

  function automatic logic [63:0] header_word(input logic [3:0] bank, input logic [5:0] index, input logic [5:0] mask);
    return {WORD_HEADER, rd_event, bank, index[5], index[4:0], mask, 30'd0};
  endfunction

  function automatic logic [63:0] trailer_word();
    logic overflow;
    overflow = (found > 11'(MAX_CANDIDATES));
    return {WORD_TRAILER, rd_event, found, picked, overflow, trailer_flags, 23'd0};
  endfunction

endmodule
