`timescale 1ns/1ps

// probes are bound to the kit's clock gate and to the register file macro, since only these
// cells keep their instance names when the design is read back as one flat module
package htf_clock_gate_probes;

  class gate_record;
    int rises;
  endclass

  class macro_record;
    int writes;
  endclass

  gate_record gates [string];
  macro_record macros [string];

  // instance path below dut of the cell that holds the probe
  function automatic string cell_path(string probe_path);
    string marker;
    int start;
    int stop;
    marker = ".dut.";
    start = 0;
    stop = probe_path.len() - 1;
    for (int at = 0; at + marker.len() <= probe_path.len(); at++) begin
      if (probe_path.substr(at, at + marker.len() - 1) == marker) begin
        start = at + marker.len();
        break;
      end
    end
    for (int at = probe_path.len() - 1; at > start; at--) begin
      if (probe_path.getc(at) == ".") begin
        stop = at - 1;
        break;
      end
    end
    return probe_path.substr(start, stop);
  endfunction

endpackage

module htf_gate_probe (
  input wire gated_clk
);

  htf_clock_gate_probes::gate_record record;

  initial begin
    record = new();
    record.rises = 0;
    htf_clock_gate_probes::gates[htf_clock_gate_probes::cell_path($sformatf("%m"))] = record;
  end

  always @(posedge gated_clk) begin
    if (record != null) record.rises++;
  end

endmodule

module htf_write_probe (
  input wire clk,
  input wire write_enable
);

  htf_clock_gate_probes::macro_record record;

  initial begin
    record = new();
    record.writes = 0;
    htf_clock_gate_probes::macros[htf_clock_gate_probes::cell_path($sformatf("%m"))] = record;
  end

  always @(posedge clk) begin
    if (record != null && write_enable === 1'b1) record.writes++;
  end

endmodule

module htf_clock_gate_tb;

  import htf_model_pkg::*;
  import htf_clock_gate_probes::*;

  // 24 random stubs and two for each bank keep every link within the 64 stubs of the one event
  localparam int RANDOM_STUBS = 24;
  localparam int BURST_CYCLES = 2;
  localparam int BURST_GAP = 12;
  localparam int MIN_BANK_REQUESTS = 2;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic [63:0] stub_data [NUM_LINKS];
  logic [3:0]  stub_valid;
  logic        stub_sync;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  htf_sector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stub0_data   (stub_data[0]),
    .stub0_valid  (stub_valid[0]),
    .stub1_data   (stub_data[1]),
    .stub1_valid  (stub_valid[1]),
    .stub2_data   (stub_data[2]),
    .stub2_valid  (stub_valid[2]),
    .stub3_data   (stub_data[3]),
    .stub3_valid  (stub_valid[3]),
    .stub_sync    (stub_sync),
    .trk_data     (trk_data),
    .trk_valid    (trk_valid),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  bind ICGx1_ASAP7_75t_R htf_gate_probe u_gate_probe (.gated_clk(GCLK));
  bind fakeregfile_128x64 htf_write_probe u_write_probe (.clk(wclk), .write_enable(wen_in));

  gate_record pipe_gate [NUM_LINKS];
  gate_record entry_gate [NUM_BANKS][QUEUE_DEPTH];
  macro_record bank_macro [NUM_BANKS];

  int seed;
  longint cycle;
  longint max_cycles;
  int errors;
  bit armed;

  // stub drive for the next cycle
  logic [63:0] next_data [NUM_LINKS];
  logic [3:0] next_valid;
  bit next_sync;

  // port samples and the requests they bring to each bank four edges later
  logic [7:0] valid_history [NUM_LINKS];
  int requests_due [8][NUM_BANKS];
  int stubs_sent;

  // bank queue replica: occupied entries run from the head slot for count slots
  int queue_count [NUM_BANKS];
  int queue_head [NUM_BANKS];
  bit issued [NUM_BANKS];
  int accepted_total [NUM_BANKS];
  int dropped_total;

  // what the probes showed up to the last judged edge
  int pipe_rises_seen [NUM_LINKS];
  int entry_rises_seen [NUM_BANKS][QUEUE_DEPTH];
  int writes_seen [NUM_BANKS];

  // reach of the checks
  int pipe_idle_edges [NUM_LINKS];
  int pipe_open_edges [NUM_LINKS];
  int entry_held_edges [NUM_BANKS][QUEUE_DEPTH];

  realtime high_time;
  realtime low_time;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_time);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_time);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void require(bit reached, string what);
    if (!reached) fail($sformatf("stimulus did not reach: %s", what));
  endfunction

  // port sampling

  always @(posedge clk) begin
    cycle++;
    if (armed) sample_ports();
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  end

  function automatic void sample_ports();
    int columns [$];
    int rows [$];
    int layer;
    for (int link = 0; link < NUM_LINKS; link++) begin
      valid_history[link] = {valid_history[link][6:0], stub_valid[link] === 1'b1};
      if (stub_valid[link] !== 1'b1) continue;
      layer = stub_layer(stub_data[link]);
      stub_cells(stub_data[link], scale_reset(layer), tol_reset(layer), columns, rows);
      foreach (columns[item]) requests_due[(cycle + 4) % 8][columns[item] / 2]++;
    end
  endfunction

  // gate checks, at the falling edge after each judged rising edge

  always @(negedge clk) begin
    if (armed) judge_edge();
  end

  function automatic void judge_edge();
    bit rose;
    int arrivals;
    int stored;
    int accepted;
    int slot;

    // a stub sampled at edge n is valid in the port register, t1 and t2 in turn, so the gate
    // may pass edges n+1 to n+3 only
    for (int link = 0; link < NUM_LINKS; link++) begin
      rose = pipe_gate[link].rises != pipe_rises_seen[link];
      pipe_rises_seen[link] = pipe_gate[link].rises;
      if (rose) pipe_open_edges[link]++;
      if (valid_history[link][3:1] == 3'b000) begin
        pipe_idle_edges[link]++;
        if (rose) fail($sformatf("transform %0d: gated clock rose with no valid stub in its pipeline", link));
      end
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      arrivals = requests_due[cycle % 8][bank];
      requests_due[cycle % 8][bank] = 0;

      // the bank write registers load at the issuing edge, and the macro stores at the next
      stored = bank_macro[bank].writes - writes_seen[bank];
      writes_seen[bank] = bank_macro[bank].writes;
      if (stored != int'(issued[bank])) begin
        fail($sformatf("bank %0d stored %0d writes where the queue issued %0d", bank, stored, issued[bank]));
      end

      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        rose = entry_gate[bank][entry].rises != entry_rises_seen[bank][entry];
        entry_rises_seen[bank][entry] = entry_gate[bank][entry].rises;
        if (rose && ((entry - queue_head[bank] + QUEUE_DEPTH) % QUEUE_DEPTH) < queue_count[bank]) begin
          fail($sformatf("bank %0d entry %0d: gated clock rose while the entry was occupied", bank, entry));
        end
      end
      if (arrivals > 0) begin
        for (int offset = 0; offset < queue_count[bank]; offset++) begin
          slot = (queue_head[bank] + offset) % QUEUE_DEPTH;
          entry_held_edges[bank][slot]++;
        end
      end

      // one write a cycle from the head, then the requests that fit
      issued[bank] = queue_count[bank] > 0;
      accepted = (arrivals < QUEUE_DEPTH - queue_count[bank]) ? arrivals : QUEUE_DEPTH - queue_count[bank];
      dropped_total += arrivals - accepted;
      accepted_total[bank] += accepted;
      queue_count[bank] += accepted - int'(issued[bank]);
      if (issued[bank]) queue_head[bank] = (queue_head[bank] + 1) % QUEUE_DEPTH;
    end
  endfunction

  // probes

  function automatic gate_record find_gate(string path);
    if (!gates.exists(path)) begin
      fail($sformatf("no probe on clock gate %s", path));
      return null;
    end
    return gates[path];
  endfunction

  function automatic macro_record find_macro(string path);
    if (!macros.exists(path)) begin
      fail($sformatf("no probe on register file %s", path));
      return null;
    end
    return macros[path];
  endfunction

  function automatic void find_probes();
    for (int link = 0; link < NUM_LINKS; link++) begin
      pipe_gate[link] = find_gate($sformatf("g_link[%0d].u_transform.u_pipe_gate.u_icg", link));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        entry_gate[bank][entry] = find_gate($sformatf("g_bank[%0d].u_bank_queue.queue_slot[%0d].u_entry_gate.u_icg", bank, entry));
      end
      bank_macro[bank] = find_macro($sformatf("g_bank[%0d].u_bank_ram.u_macro", bank));
    end
  endfunction

  function automatic void arm();
    for (int link = 0; link < NUM_LINKS; link++) begin
      valid_history[link] = '1;
      pipe_rises_seen[link] = pipe_gate[link].rises;
      pipe_idle_edges[link] = 0;
      pipe_open_edges[link] = 0;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int due = 0; due < 8; due++) requests_due[due][bank] = 0;
      queue_count[bank] = 0;
      queue_head[bank] = 0;
      issued[bank] = 1'b0;
      accepted_total[bank] = 0;
      writes_seen[bank] = bank_macro[bank].writes;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        entry_rises_seen[bank][entry] = entry_gate[bank][entry].rises;
        entry_held_edges[bank][entry] = 0;
      end
    end
    dropped_total = 0;
    armed = 1'b1;
  endfunction

  // stimulus

  task automatic tick();
    for (int link = 0; link < NUM_LINKS; link++) begin
      stub_data[link] <= next_valid[link] ? next_data[link] : {$urandom, $urandom};
    end
    stub_valid <= next_valid;
    stub_sync <= next_sync;
    next_valid = '0;
    next_sync = 1'b0;
    @(negedge clk);
    stub_valid <= '0;
    stub_sync <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic void put_stub(int link, logic [63:0] word);
    next_valid[link] = 1'b1;
    next_data[link] = word;
    stubs_sent++;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [63:0] random_stub();
    return make_stub(random_range(0, 7), random_range(-32, 31), random_range(0, 4095), random_range(-32768, 32767),
                     random_range(-8192, 8191), random_range(0, 8191));
  endfunction

  // a stub with at least MIN_BANK_REQUESTS cell writes in one bank, with the reset constants
  function automatic logic [63:0] bank_stub(int bank);
    int columns [$];
    int rows [$];
    int layer;
    int hits;
    logic [63:0] word;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      layer = random_range(0, NUM_LAYERS - 1);
      word = make_stub(layer, random_range(-32, 31), random_range(1600, 2500), random_range(-32768, 32767),
                       random_range(-8192, 8191), random_range(0, 8191));
      stub_cells(word, scale_reset(layer), tol_reset(layer), columns, rows);
      hits = 0;
      foreach (columns[item]) if (columns[item] / 2 == bank) hits++;
      if (hits >= MIN_BANK_REQUESTS) return word;
    end
    fail($sformatf("no stub found with %0d writes in bank %0d", MIN_BANK_REQUESTS, bank));
    return word;
  endfunction

  task automatic random_traffic();
    int sent [NUM_LINKS];
    bit more;
    for (int link = 0; link < NUM_LINKS; link++) sent[link] = 0;
    do begin
      more = 1'b0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (sent[link] < RANDOM_STUBS && $urandom_range(2) == 0) begin
          put_stub(link, random_stub());
          sent[link]++;
        end
        if (sent[link] < RANDOM_STUBS) more = 1'b1;
      end
      tick();
    end while (more);
  endtask

  // every link sends into one bank for two cycles, so that its queue is full while requests still arrive
  task automatic bank_bursts();
    int order [$];
    for (int bank = 0; bank < NUM_BANKS; bank++) order.push_back(bank);
    order.shuffle();
    foreach (order[position]) begin
      repeat (BURST_CYCLES) begin
        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, bank_stub(order[position]));
        tick();
      end
      idle(BURST_GAP);
    end
  endtask

  // end of a run

  function automatic void finish_run();
    int idle_edges;
    int held_edges;
    int accepted;
    idle_edges = 0;
    held_edges = 0;
    accepted = 0;
    for (int link = 0; link < NUM_LINKS; link++) idle_edges += pipe_idle_edges[link];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      accepted += accepted_total[bank];
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) held_edges += entry_held_edges[bank][entry];
    end
    $display("SUMMARY cycles %0d stubs %0d requests accepted %0d dropped %0d", cycle, stubs_sent, accepted, dropped_total);
    $display("SUMMARY idle transform edges %0d, occupied entries at edges with requests %0d", idle_edges, held_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void final_checks();
    for (int link = 0; link < NUM_LINKS; link++) begin
      require(pipe_idle_edges[link] > 0, $sformatf("transform %0d idle", link));
      require(pipe_open_edges[link] > 0, $sformatf("transform %0d gated clock running", link));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (queue_count[bank] != 0) fail($sformatf("bank %0d queue holds %0d entries at the end", bank, queue_count[bank]));
      if (bank_macro[bank].writes - writes_seen[bank] != 0 || issued[bank]) fail($sformatf("bank %0d still writing at the end", bank));
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        require(entry_held_edges[bank][entry] > 0, $sformatf("bank %0d entry %0d occupied while requests arrive", bank, entry));
      end
    end
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    stubs_sent = 0;
    max_cycles = 4000;
    next_valid = '0;
    next_sync = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      next_data[link] = '0;
      stub_data[link] = '0;
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    stub_valid = '0;
    stub_sync = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    @(negedge clk);
    idle(6);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    idle(8);
    find_probes();
    if (errors == 0) begin
      arm();
      next_sync = 1'b1;
      tick();
      idle(20);
      random_traffic();
      idle(BURST_GAP);
      bank_bursts();
      idle(24);
      final_checks();
    end
    finish_run();
  end

endmodule
