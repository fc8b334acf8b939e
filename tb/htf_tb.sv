`timescale 1ns/1ps

module htf_tb;

  import htf_model_pkg::*;

  // ports
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic [63:0] stub_data [NUM_LINKS];
  logic [3:0]  stub_valid;
  logic        stub_sync;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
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
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // per-link stub plans, reached through plain handles (see htf_request_list)
  class stub_list;
    logic [63:0] words [$];
    int times [$];
  endclass

  // run state
  htf_model model;
  string test_name;
  int seed;
  longint cycle;
  longint max_cycles;
  int errors;
  bit finished;

  // reset synchronizer replicas, updated at every edge
  int core_sync_count;
  int axi_sync_count;
  int core_axi_sync_count;
  bit core_in_reset;
  bit axi_in_reset;
  bit core_in_reset_axi;
  bit core_checked;
  bit axi_checked;
  int core_reset_edges;
  int axi_reset_edges;
  int same_edge_accesses;
  int requests_held;
  int resets_in_readout;
  int resets_in_response;
  bit core_reset_seen;
  bit axi_reset_seen;
  longint core_release_edge;
  longint axi_release_edge;

  // handshake records for the masters
  int write_handshakes;
  int response_handshakes;
  int read_handshakes;
  int data_handshakes;
  longint last_write_edge;
  int axi_epoch;
  bit write_busy;
  bit read_busy;
  int writes_alive;
  int reads_alive;
  int bready_hold;
  int rready_hold;
  int write_latency;

  // stub drive for the next cycle
  logic [63:0] next_data [NUM_LINKS];
  logic [3:0] next_valid;
  bit next_sync;

  // axi_clk rises with every other rising edge of clk, in the same time step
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

  // error reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors not printed");
  endfunction

  // a directed run must still reach the case it was written for
  function automatic void require(bit reached, string what);
    if (!reached) fail($sformatf("stimulus did not reach: %s", what));
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // output checks and model update, once a clk edge

  always @(posedge clk) begin
    if (!finished) monitor_edge();
  end

  function automatic void monitor_edge();
    bit axi_edge;
    logic [63:0] data [NUM_LINKS];
    bit write_handshake;
    bit read_handshake;

    axi_edge = (axi_clk === 1'b1);
    cycle++;

    core_in_reset = !(rst_n === 1'b1 && core_sync_count >= 2);
    core_sync_count = (rst_n === 1'b1) ? ((core_sync_count < 2) ? core_sync_count + 1 : 2) : 0;
    if (core_in_reset && core_sync_count == 2) core_release_edge = cycle;
    if (axi_edge) begin
      axi_in_reset = !(axi_rst_n === 1'b1 && axi_sync_count >= 2);
      axi_sync_count = (axi_rst_n === 1'b1) ? ((axi_sync_count < 2) ? axi_sync_count + 1 : 2) : 0;
      if (axi_in_reset && axi_sync_count == 2) axi_release_edge = cycle;
      core_in_reset_axi = !(rst_n === 1'b1 && core_axi_sync_count >= 2);
      core_axi_sync_count = (rst_n === 1'b1) ? ((core_axi_sync_count < 2) ? core_axi_sync_count + 1 : 2) : 0;
    end

    if (core_checked) check_fitter_link();
    if (axi_edge && axi_checked) check_slave();

    // resets that arrive with a readout or a response in flight
    if (core_in_reset && !core_reset_seen && (model.expected.size() > 0 || model.closed_events.size() > 0)) resets_in_readout++;
    if (axi_edge && axi_in_reset && !axi_reset_seen && (model.bvalid || model.rvalid)) resets_in_response++;
    core_reset_seen = core_in_reset;
    if (axi_edge) axi_reset_seen = axi_in_reset;

    if (axi_edge) begin
      write_handshake = !axi_in_reset && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1
                        && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      read_handshake = !axi_in_reset && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      if (!axi_in_reset && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) response_handshakes++;
      if (!axi_in_reset && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) data_handshakes++;
      if (!axi_in_reset && ((s_axi_awvalid === 1'b1 && s_axi_bvalid === 1'b1) || (s_axi_arvalid === 1'b1 && s_axi_rvalid === 1'b1))) begin
        requests_held++;
      end
      if (write_handshake) begin
        write_handshakes++;
        last_write_edge = cycle;
      end
      if (read_handshake) begin
        read_handshakes++;
        if (write_handshake && s_axi_awaddr[11:2] == s_axi_araddr[11:2]) same_edge_accesses++;
      end
      model.axi_edge(cycle, axi_in_reset, core_in_reset_axi,
                     write_handshake, int'(s_axi_awaddr), s_axi_wdata, s_axi_wstrb, s_axi_bready === 1'b1,
                     read_handshake, int'(s_axi_araddr), s_axi_rready === 1'b1);
    end

    for (int link = 0; link < NUM_LINKS; link++) data[link] = stub_data[link];
    model.core_edge(cycle, core_in_reset, stub_valid, data, stub_sync === 1'b1);

    // outputs are judged from the second edge in reset on, since a register file may start in any state
    if (core_in_reset) core_reset_edges++;
    if (axi_edge && axi_in_reset) axi_reset_edges++;
    if (core_reset_edges >= 2) core_checked = 1'b1;
    if (axi_reset_edges >= 2) axi_checked = 1'b1;

    foreach (model.outstanding[position]) begin
      if (!model.outstanding[position].bound_reported && cycle > model.outstanding[position].close_cycle + READOUT_BOUND) begin
        model.outstanding[position].bound_reported = 1'b1;
        fail($sformatf("event %0d closed at cycle %0d has no trailer after %0d cycles",
                       model.outstanding[position].number, model.outstanding[position].close_cycle, READOUT_BOUND));
      end
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  function automatic void check_fitter_link();
    htf_word item;
    if (trk_valid === 1'b1) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected fitter word %h", trk_data));
      end else begin
        item = model.expected.pop_front();
        if (trk_data !== item.data) begin
          fail($sformatf("event %0d fitter word %h, expected %h", item.owner.number, trk_data, item.data));
        end
        if (item.last) begin
          readout_bound: assert (cycle <= item.owner.close_cycle + READOUT_BOUND)
            else fail($sformatf("event %0d trailer %0d cycles after its close", item.owner.number, cycle - item.owner.close_cycle));
          model.trailer_seen(item.owner, cycle);
          if (test_name == "readout") begin
            note($sformatf("event %0d: %0d candidates found, %0d words, trailer %0d cycles after the close",
                           item.owner.number, item.owner.found, item.owner.words, cycle - item.owner.close_cycle));
          end
        end
      end
    end else if (trk_valid === 1'b0) begin
      if (trk_data !== 64'd0) fail($sformatf("trk_data %h while trk_valid is low", trk_data));
    end else begin
      fail("trk_valid unknown");
    end
  endfunction

  function automatic void check_slave();
    bit found;
    if (s_axi_awready !== s_axi_wready) fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_bvalid === 1'b0)) begin
      fail("awready high without awvalid and wvalid, or with bvalid");
    end
    if (s_axi_awready !== 1'b0 && s_axi_awready !== 1'b1) fail("awready unknown");

    if (s_axi_bvalid !== model.bvalid) fail($sformatf("bvalid %b, expected %b", s_axi_bvalid, model.bvalid));
    if (model.bvalid) begin
      if (s_axi_bresp !== model.bresp) fail($sformatf("bresp %b, expected %b", s_axi_bresp, model.bresp));
    end else if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("bresp %b while bvalid is low", s_axi_bresp));
    end

    if (s_axi_rvalid !== model.rvalid) fail($sformatf("rvalid %b, expected %b", s_axi_rvalid, model.rvalid));
    if (model.rvalid) begin
      if (s_axi_rresp !== model.rresp) fail($sformatf("rresp %b, expected %b", s_axi_rresp, model.rresp));
      found = 1'b0;
      foreach (model.rdata_options[option]) if (s_axi_rdata === model.rdata_options[option]) found = 1'b1;
      if (!found) fail($sformatf("rdata %h of %h, expected %h", s_axi_rdata, model.read_address, model.rdata_options[0]));
    end else if (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'b00) begin
      fail($sformatf("rdata %h rresp %b while rvalid is low", s_axi_rdata, s_axi_rresp));
    end

    if (!axi_in_reset && s_axi_arready !== !model.rvalid) begin
      fail($sformatf("arready %b with rvalid %b", s_axi_arready, model.rvalid));
    end
  endfunction

  // end of a run

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test %s cycles %0d events %0d candidates %0d drops %0d overflow stubs %0d",
             test_name, cycle, model.total_events, model.total_candidates, model.total_drops, model.total_overflow_stubs);
    $display("SUMMARY windows empty %0d clipped low %0d clipped high %0d, rows below %0d above %0d, layers 6 and 7 %0d",
             model.seen_empty_windows, model.seen_clipped_low, model.seen_clipped_high,
             model.seen_rows_below, model.seen_rows_above, model.seen_high_layers);
    $display("SUMMARY overwrites %0d duplicates %0d events over 48 %0d, same-edge read and write %0d, longest readout %0d cycles",
             model.seen_overwrites, model.seen_duplicates, model.seen_overflow_events, same_edge_accesses,
             model.max_readout_cycles);
    $display("SUMMARY requests presented while a response was pending %0d, resets during a readout %0d, during a response %0d",
             requests_held, resets_in_readout, resets_in_response);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // stub stimulus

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
  endfunction

  // the edge that samples what is driven now
  function automatic longint next_edge();
    return cycle + 1;
  endfunction

  function automatic bit sync_would_accept();
    return !model.any_accepted || next_edge() >= model.last_accept + EVENT_CYCLES;
  endfunction

  task automatic wait_sync_window();
    while (!sync_would_accept()) tick();
  endtask

  task automatic sync_event();
    wait_sync_window();
    next_sync = 1'b1;
    tick();
  endtask

  task automatic wait_readouts();
    longint start;
    start = cycle;
    while (model.outstanding.size() > 0 || model.closed_events.size() > 0) begin
      tick();
      if (cycle - start > 4 * EVENT_CYCLES) begin
        fail("readouts did not finish");
        break;
      end
    end
  endtask

  // closes the open event and waits for every trailer
  task automatic close_and_drain();
    sync_event();
    wait_readouts();
    idle(8);
  endtask

  // one write at (column, row), with bend_scale 512 and bend_tol 0 for the layer
  function automatic logic [63:0] cell_stub(int layer, int column, int row);
    return make_stub(layer, column - NUM_COLUMNS / 2, 2048, row * 2048 - 32768 + 1024, random_z(), random_reserved());
  endfunction

  // rows row and row + 1 of one column: step 1 and phi just below the row boundary
  function automatic logic [63:0] pair_stub(int layer, int column, int row);
    return make_stub(layer, column - NUM_COLUMNS / 2, 2050, (row + 1) * 2048 - 32768 - 1 - (column - NUM_COLUMNS / 2),
                     random_z(), random_reserved());
  endfunction

  // one row over the window around centre, with bend_scale 512
  function automatic logic [63:0] row_stub(int layer, int centre, int row);
    return make_stub(layer, centre - NUM_COLUMNS / 2, 2048, row * 2048 - 32768 + 1024, random_z(), random_reserved());
  endfunction

  function automatic int random_z();
    return int'($urandom_range(16383)) - 8192;
  endfunction

  function automatic int random_reserved();
    return int'($urandom_range(8191));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [63:0] random_stub(int max_layer = 5);
    return make_stub(random_range(0, max_layer), random_range(-32, 31), random_range(0, 4095),
                     random_range(-32768, 32767), random_z(), random_reserved());
  endfunction

  // a stub of a straight track through cell (column, row), with the given constants
  function automatic logic [63:0] track_stub(int layer, int column, int row, int scale);
    int r;
    int step;
    int phi;
    int bend;
    for (int attempt = 0; attempt < 16; attempt++) begin
      r = 400 + 700 * layer + random_range(0, 190);
      if (attempt > 8) r = 2048 + random_range(-100, 100);
      step = phi_step(r);
      phi = row * 2048 - 32768 + random_range(256, 1791) - (column - NUM_COLUMNS / 2) * step;
      if (phi >= -32768 && phi <= 32767) break;
    end
    if (phi < -32768) phi = -32768;
    if (phi > 32767) phi = 32767;
    bend = ((column - NUM_COLUMNS / 2) * 512) / ((scale == 0) ? 1 : scale);
    for (int adjust = 0; adjust < 4; adjust++) begin
      if (window_centre(bend, scale) < column && bend < 31) bend++;
      else if (window_centre(bend, scale) > column && bend > -32) bend--;
    end
    return make_stub(layer, bend, r, phi, random_z(), random_reserved());
  endfunction

  // AXI master

  // only one call of each channel's task may be alive at a time, because Verilator 5.046 lets
  // a waiting second call overwrite the arguments of the first. with early set, the call
  // returns at the handshake, so the next one can be presented while the response is pending.
  task automatic axi_write(int address, logic [31:0] data, logic [3:0] strobe = 4'b1111,
                           int w_lag = 0, int b_delay = 0, bit early = 1'b0);
    int epoch;
    int handshakes;
    int responses;
    longint start;
    writes_alive++;
    if (writes_alive > 1) fail("two writes alive in the testbench");
    while (write_busy) @(negedge clk);
    write_busy = 1'b1;
    epoch = axi_epoch;
    handshakes = write_handshakes;
    start = cycle;
    // a negative lag presents the data first
    s_axi_awaddr <= 12'(address);
    s_axi_awvalid <= (w_lag >= 0);
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= (w_lag <= 0);
    while (write_handshakes == handshakes && axi_epoch == epoch) begin
      @(negedge clk);
      if (axi_epoch != epoch) break;
      if (cycle - start >= w_lag) s_axi_wvalid <= 1'b1;
      if (cycle - start >= -w_lag) s_axi_awvalid <= 1'b1;
      if (cycle - start > 64 + ((w_lag < 0) ? -w_lag : w_lag)) begin
        fail($sformatf("write to %h not accepted", address));
        break;
      end
    end
    if (axi_epoch == epoch) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      if (b_delay > 0) begin
        s_axi_bready <= 1'b0;
        bready_hold = b_delay;
      end
      responses = response_handshakes;
      start = cycle;
      while (!early && response_handshakes == responses && axi_epoch == epoch) begin
        @(negedge clk);
        if (cycle - start > 64) begin
          fail($sformatf("no response to the write to %h", address));
          break;
        end
      end
    end
    write_busy = 1'b0;
    writes_alive--;
  endtask

  task automatic axi_read(int address, int r_delay = 0, bit early = 1'b0);
    int epoch;
    int handshakes;
    int responses;
    longint start;
    reads_alive++;
    if (reads_alive > 1) fail("two reads alive in the testbench");
    while (read_busy) @(negedge clk);
    read_busy = 1'b1;
    epoch = axi_epoch;
    handshakes = read_handshakes;
    start = cycle;
    s_axi_araddr <= 12'(address);
    s_axi_arvalid <= 1'b1;
    while (read_handshakes == handshakes && axi_epoch == epoch) begin
      @(negedge clk);
      if (axi_epoch != epoch) break;
      if (cycle - start > 64) begin
        fail($sformatf("read of %h not accepted", address));
        break;
      end
    end
    if (axi_epoch == epoch) begin
      s_axi_arvalid <= 1'b0;
      if (r_delay > 0) begin
        s_axi_rready <= 1'b0;
        rready_hold = r_delay;
      end
      responses = data_handshakes;
      start = cycle;
      while (!early && data_handshakes == responses && axi_epoch == epoch) begin
        @(negedge clk);
        if (cycle - start > 64) begin
          fail($sformatf("no data for the read of %h", address));
          break;
        end
      end
    end
    read_busy = 1'b0;
    reads_alive--;
  endtask

  // bready and rready return high a set number of cycles after each handshake
  initial begin
    bready_hold = 0;
    rready_hold = 0;
    forever begin
      @(negedge clk);
      if (bready_hold > 0) begin
        bready_hold--;
        if (bready_hold == 0) s_axi_bready <= 1'b1;
      end
      if (rready_hold > 0) begin
        rready_hold--;
        if (rready_hold == 0) s_axi_rready <= 1'b1;
      end
    end
  end

  task automatic configure_layers(int first_layer, int last_layer, int scale, int tol);
    for (int layer = first_layer; layer <= last_layer; layer++) begin
      axi_write(ADDR_BEND_SCALE + 4 * layer, scale);
      axi_write(ADDR_BEND_TOL + 4 * layer, tol);
    end
  endtask

  task automatic read_all_registers();
    axi_read(ADDR_ID);
    axi_read(ADDR_PARAMS);
    axi_read(ADDR_THRESHOLD);
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      axi_read(ADDR_BEND_SCALE + 4 * layer);
      axi_read(ADDR_BEND_TOL + 4 * layer);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) axi_read(ADDR_DROP_COUNT + 4 * bank);
    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
    axi_read(ADDR_CAND_OVERFLOW);
    axi_read(ADDR_SYNC_ERRORS);
  endtask

  // cycles from the start of a write to its handshake, measured on an idle slave
  task automatic measure_write_latency();
    longint start;
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
    start = next_edge();
    axi_write(ADDR_THRESHOLD, model.threshold);
    write_latency = int'(last_write_edge - start);
    note($sformatf("write handshake %0d cycles after awvalid", write_latency));
  endtask

  // resets, driven at falling clk edges

  task automatic assert_axi_reset();
    axi_epoch++;
    axi_rst_n <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    bready_hold = 0;
    rready_hold = 0;
  endtask

  task automatic core_reset_pulse(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) tick();
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset_pulse(int cycles);
    assert_axi_reset();
    repeat (cycles) tick();
    axi_rst_n <= 1'b1;
  endtask

  // until the next edge is the first one after the core reset ends
  task automatic wait_core_release();
    while (!(rst_n === 1'b1 && core_sync_count >= 2 && core_release_edge == cycle)) tick();
  endtask

  task automatic wait_axi_release();
    while (!(axi_rst_n === 1'b1 && axi_sync_count >= 2 && axi_release_edge >= cycle - 1)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_both_out_of_reset();
    while (!(rst_n === 1'b1 && core_sync_count >= 2 && axi_rst_n === 1'b1 && axi_sync_count >= 2)) tick();
  endtask

  task automatic start_run();
    @(negedge clk);
    idle(6);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_both_out_of_reset();
  endtask

  // workload

  task automatic test_workload();
    int events;
    longint event_start;
    stub_list plan [NUM_LINKS];
    stub_list list;
    logic [63:0] data [NUM_LINKS];
    logic [3:0] valid;
    int slips;
    int forced;
    int tracks;
    int column;
    int row;

    if (!$value$plusargs("events=%d", events)) events = 16;
    start_run();
    fork
      workload_reads();
    join_none

    slips = 0;
    forced = 0;
    for (int number = 0; number < events; number++) begin
      for (int index = 0; index < NUM_LINKS; index++) plan[index] = new();
      tracks = random_range(8, 10);
      for (int track = 0; track < tracks; track++) begin
        column = random_range(2, NUM_COLUMNS - 3);
        row = random_range(1, NUM_ROWS - 2);
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          list = plan[(track + layer) % NUM_LINKS];
          list.words.push_back(track_stub(layer, column, row, model.bend_scale[layer]));
        end
      end
      for (int index = 0; index < NUM_LINKS; index++) begin
        list = plan[index];
        while (list.words.size() < MAX_STUBS) list.words.push_back(random_stub());
        list.words.shuffle();
        for (int slot = 0; slot < MAX_STUBS; slot++) list.times.push_back(9 * slot + 2 * index);
      end

      wait_sync_window();
      event_start = next_edge();
      next_sync = 1'b1;
      for (int offset = 0; offset < EVENT_CYCLES; offset++) begin
        valid = '0;
        for (int index = 0; index < NUM_LINKS; index++) begin
          data[index] = '0;
          list = plan[index];
          if (list.words.size() > 0 && list.times[0] <= offset) begin
            valid[index] = 1'b1;
            data[index] = list.words[0];
          end
        end
        // hold back the highest link until no queue would drop, within the 54 spare cycles of the event
        if (offset < EVENT_CYCLES - 8) begin
          for (int index = NUM_LINKS - 1; index >= 0; index--) begin
            if (valid != '0 && model.drops_if_presented(valid, data) > 0 && valid[index]) begin
              valid[index] = 1'b0;
              slips++;
            end
          end
        end else if (model.drops_if_presented(valid, data) > 0) begin
          forced++;
        end
        for (int index = 0; index < NUM_LINKS; index++) begin
          if (valid[index]) begin
            list = plan[index];
            put_stub(index, list.words.pop_front());
            void'(list.times.pop_front());
          end
        end
        if (offset == EVENT_CYCLES - 1) break;
        tick();
      end
      for (int index = 0; index < NUM_LINKS; index++) begin
        if (plan[index].words.size() > 0) fail($sformatf("workload event %0d left %0d stubs of link %0d", number, plan[index].words.size(), index));
      end
    end
    close_and_drain();

    note($sformatf("workload: %0d stubs held back a cycle, %0d presented with a drop", slips, forced));
    if (model.total_drops != 0) fail($sformatf("workload dropped %0d requests", model.total_drops));
    if (model.total_overflow_stubs != 0) fail("workload overflowed a link");
    $display("FIGURE readout_cycles %0d", model.max_readout_cycles);
  endtask

  task automatic workload_reads();
    int address;
    forever begin
      repeat (random_range(60, 140)) @(negedge clk);
      if (finished) break;
      case ($urandom_range(3))
        0: address = ADDR_DROP_COUNT + 4 * random_range(0, NUM_BANKS - 1);
        1: address = ADDR_STUB_OVERFLOW + 4 * random_range(0, NUM_LINKS - 1);
        2: address = ADDR_SYNC_ERRORS;
        default: address = ADDR_THRESHOLD;
      endcase
      axi_read(address);
    end
  endtask

  // readout bound

  // one stub every spacing cycles, in list order
  task automatic present_spaced(logic [63:0] words [$], int links [$], int spacing);
    foreach (words[position]) begin
      put_stub(links[position], words[position]);
      idle(spacing);
    end
  endtask

  // each link presents its own list, one stub every spacing cycles
  task automatic present_by_link(logic [63:0] words [$], int links [$], int spacing);
    stub_list lists [NUM_LINKS];
    stub_list list;
    bit any;
    for (int link = 0; link < NUM_LINKS; link++) lists[link] = new();
    foreach (words[position]) begin
      list = lists[links[position]];
      list.words.push_back(words[position]);
    end
    do begin
      any = 1'b0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        list = lists[link];
        if (list.words.size() > 0) begin
          put_stub(link, list.words.pop_front());
          any = 1'b1;
        end
      end
      if (any) idle(spacing);
    end while (any);
  endtask

  task automatic test_readout();
    logic [63:0] words [$];
    int links [$];

    start_run();
    configure_layers(0, 5, 512, 0);

    // three candidates in rows 0 to 2 of the even column of every bank
    sync_event();
    words.delete();
    links.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int row = 0; row < 3; row++) begin
        for (int layer = 0; layer < 4; layer++) begin
          words.push_back(cell_stub(layer, 2 * bank, row));
          links.push_back(layer);
        end
      end
    end
    present_by_link(words, links, 4);

    // five candidates in each of banks 1 to 13, rows 27 to 31 of the odd column
    sync_event();
    words.delete();
    links.delete();
    for (int slot = 0; slot < 3; slot++) begin
      for (int bank = 1; bank < NUM_BANKS; bank++) begin
        for (int layer = 0; layer < 4; layer++) begin
          if (layer % 2 == 0) begin
            case (slot)
              0: words.push_back(pair_stub(layer, 2 * bank + 1, 27));
              1: words.push_back(pair_stub(layer, 2 * bank + 1, 29));
              default: words.push_back(cell_stub(layer, 2 * bank + 1, 31));
            endcase
          end else begin
            case (slot)
              0: words.push_back(cell_stub(layer, 2 * bank + 1, 27));
              1: words.push_back(pair_stub(layer, 2 * bank + 1, 28));
              default: words.push_back(pair_stub(layer, 2 * bank + 1, 30));
            endcase
          end
          links.push_back(layer);
        end
      end
    end
    configure_layers(0, 3, 512, 7);
    present_by_link(words, links, 4);

    // every cell of columns 0 to 28 a candidate
    sync_event();
    configure_layers(0, 5, 512, 1);
    present_every_cell();

    // 48 six-layer candidates in the last bank
    sync_event();
    words.delete();
    links.delete();
    last_bank_words(words, links);
    present_spaced(words, links, 3);

    // the same and one more in column 0, so the last one is not sent
    sync_event();
    words.delete();
    links.delete();
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      words.push_back(row_stub(layer, -1, 0));
      links.push_back(layer % NUM_LINKS);
    end
    words.push_back(row_stub(1, -2, 5));
    links.push_back(0);
    words.push_back(row_stub(1, NUM_COLUMNS + 1, 5));
    links.push_back(1);
    last_bank_words(words, links);
    present_spaced(words, links, 3);

    sync_event();
    close_and_drain();
    axi_read(ADDR_CAND_OVERFLOW);
    axi_write(ADDR_CAND_OVERFLOW, 0);
    axi_read(ADDR_CAND_OVERFLOW);
    idle(4);
    require(model.seen_overflow_events == 3, "three events over 48 candidates");
    require(model.total_candidates == 3 * NUM_BANKS + 5 * (NUM_BANKS - 1) + NUM_ROWS * ((NUM_COLUMNS < 29) ? NUM_COLUMNS : 29) + 48 + 49,
            "candidate counts of the five events");
    saturate_candidate_overflow();
  endtask

  // each stub writes one row over 15 columns, and a stub a link every 8 cycles leaves no drop
  task automatic present_every_cell();
    logic [63:0] words [$];
    int links [$];
    for (int row = 0; row < NUM_ROWS; row++) begin
      for (int half = 0; half < 2; half++) begin
        for (int layer = 0; layer < 4; layer++) begin
          words.push_back(row_stub(layer, half ? 21 : 7, row));
          links.push_back(layer);
        end
      end
    end
    present_by_link(words, links, 8);
  endtask

  // events of 928 candidates take CAND_OVERFLOW up by 880 each, from below 65535 to past it in one step
  task automatic saturate_candidate_overflow();
    int unsent;
    int count;
    bit near_top;
    int saturated_reads;
    unsent = NUM_ROWS * ((NUM_COLUMNS < 29) ? NUM_COLUMNS : 29) - MAX_CANDIDATES;
    near_top = 1'b0;
    saturated_reads = 0;
    configure_layers(0, 3, 512, 7);
    sync_event();
    present_every_cell();
    while (saturated_reads < 2) begin
      sync_event();
      present_every_cell();
      // the trailer of the event before is out, so the count has a single value
      require(!model.cand_window, "candidate overflow settled before the read");
      count = model.counter[COUNTER_CAND];
      if (count > COUNT_MAX - unsent && count < COUNT_MAX) near_top = 1'b1;
      if (count == COUNT_MAX) saturated_reads++;
      axi_read(ADDR_CAND_OVERFLOW);
    end
    require(near_top && saturated_reads == 2, "candidate overflow read within one event of 65535, then twice at 65535");

    axi_write(ADDR_CAND_OVERFLOW, 0);
    axi_read(ADDR_CAND_OVERFLOW);
    sync_event();
    wait_readouts();
    axi_read(ADDR_CAND_OVERFLOW);
    require(model.counter[COUNTER_CAND] == unsent, "candidate overflow counted again after its clear");
  endtask

  function automatic void last_bank_words(ref logic [63:0] words [$], ref int links [$]);
    for (int row = 0; row < NUM_ROWS; row++) begin
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        // centre 27 covers columns 26 and 27, centre 28 is clipped to column 27
        words.push_back(row_stub(layer, (row < 16) ? NUM_COLUMNS - 1 : NUM_COLUMNS, row));
        links.push_back((row * NUM_LAYERS + layer) % NUM_LINKS);
      end
    end
  endfunction

  // configuration copies and the register map

  task automatic layered_cells(int column, int first_row);
    // rows first_row to first_row + 3 hold 3, 4, 5 and 6 layers
    for (int count = 3; count <= 6; count++) begin
      for (int layer = 0; layer < count; layer++) begin
        put_stub(layer % NUM_LINKS, cell_stub(layer, column, first_row + count - 3));
        if (layer % NUM_LINKS == NUM_LINKS - 1 || layer == count - 1) idle(2);
      end
    end
  endtask

  task automatic test_config();
    logic [31:0] values [$];
    longint planned;

    start_run();

    // reset values
    read_all_registers();

    // THRESHOLD outside 4 to 6
    values = '{32'd3, 32'd7, 32'd0, 32'd8, 32'h104, 32'hffff_ffff, 32'h8000_0005, 32'h0001_0006};
    foreach (values[index]) begin
      axi_write(ADDR_THRESHOLD, values[index]);
      axi_read(ADDR_THRESHOLD);
    end
    axi_write(ADDR_THRESHOLD, 5);
    axi_read(ADDR_THRESHOLD);
    axi_write(ADDR_THRESHOLD, 6);
    axi_read(ADDR_THRESHOLD);
    axi_write(ADDR_THRESHOLD, 4);

    // a read and a write of one register at one edge
    for (int offset = 0; offset < 4; offset++) begin
      fork
        axi_write(ADDR_THRESHOLD, 4 + offset % 3);
        begin
          repeat (offset) @(negedge clk);
          axi_read(ADDR_THRESHOLD);
        end
      join
      axi_read(ADDR_THRESHOLD);
    end
    if (same_edge_accesses == 0) fail("no read and write of THRESHOLD met at one edge");

    // partial strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(ADDR_THRESHOLD, 5, 4'(strobe));
      axi_write(ADDR_BEND_SCALE + 8, 32'h155, 4'(strobe));
      axi_write(ADDR_BEND_TOL + 20, 32'h5, 4'(strobe));
      axi_write(ADDR_SYNC_ERRORS, 0, 4'(strobe));
    end
    read_all_registers();

    // every word address, with the low address bits set at random
    for (int address = 0; address < 4096; address += 4) begin
      axi_read(address | random_range(0, 3));
    end
    for (int address = 0; address < 4096; address += 4) begin
      axi_write(address | random_range(0, 3), $urandom, 4'b1111, random_range(-2, 2), random_range(0, 2));
      if (address % 256 == 0) read_all_registers();
    end
    read_all_registers();

    // each event keeps its own threshold and constants
    measure_write_latency();
    axi_write(ADDR_THRESHOLD, 4);
    configure_layers(0, 5, 512, 0);
    sync_event();
    layered_cells(3, 4);
    axi_write(ADDR_THRESHOLD, 6);
    configure_layers(0, 1, 512, 1);
    layered_cells(9, 10);
    idle(20);
    sync_event();
    layered_cells(3, 4);
    axi_write(ADDR_THRESHOLD, 5);
    configure_layers(0, 1, 512, 0);
    layered_cells(20, 10);

    // a write whose handshake is one edge after, at, and one edge before the sync
    for (int offset = -1; offset <= 1; offset++) begin
      wait_sync_window();
      idle(4);
      while (axi_clk !== 1'b1) tick();
      planned = next_edge() + write_latency - offset;
      fork
        axi_write(ADDR_THRESHOLD, 4 + (offset + 2) % 3);
      join_none
      while (next_edge() < planned) tick();
      next_sync = 1'b1;
      tick();
      while (write_busy) tick();
      if (last_write_edge != planned + offset) begin
        fail($sformatf("write handshake at %0d, planned %0d", last_write_edge, planned + offset));
      end
      layered_cells(5 + 6 * (offset + 1), 20);
    end

    // a 64-stub event, a 65th stub, then sync and stub together with new constants
    axi_write(ADDR_THRESHOLD, 6);
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      axi_write(ADDR_BEND_SCALE + 4 * layer, scale_reset(layer));
      axi_write(ADDR_BEND_TOL + 4 * layer, tol_reset(layer));
    end
    sync_event();
    fork
      begin
        for (int slot = 0; slot < MAX_STUBS; slot++) begin
          for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
          idle(6);
        end
      end
      begin
        axi_write(ADDR_THRESHOLD, 4);
        configure_layers(0, 3, 512, 0);
      end
    join
    while (next_edge() < model.last_accept + EVENT_CYCLES - 1) tick();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 6, 9));
    tick();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 8, 11));
    next_sync = 1'b1;
    tick();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 10, 13));
    tick();
    close_and_drain();
  endtask

  // counter clears

  task automatic clear_at_phase(int address, int phase, int w_lag);
    while (axi_clk !== (phase == 0 ? 1'b1 : 1'b0)) @(negedge clk);
    axi_write(address, 0, 4'b1111, w_lag);
  endtask

  // each stub makes four writes in bank 7 and one in bank 6
  function automatic logic [63:0] flood_stub(int link);
    return make_stub(link % 4, 0, 4095, -1, random_z(), random_reserved());
  endfunction

  task automatic flood(int cycles, bit every_link = 1'b1);
    repeat (cycles) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (every_link || $urandom_range(3) != 0) put_stub(link, flood_stub(link));
      end
      tick();
    end
  endtask

  task automatic clears_during(int address_a, int address_b, int cycles);
    fork
      flood(cycles, 1'b0);
      begin
        for (int round = 0; round < 4; round++) begin
          clear_at_phase(address_a, round % 2, round / 2);
          axi_read(address_a);
          clear_at_phase(address_b, (round + 1) % 2, 0);
          clear_at_phase(address_b, round % 2, 0);
          axi_read(address_b);
          axi_read(address_a);
        end
        // a clear and a read of one counter at one edge
        for (int offset = 0; offset < 4; offset++) begin
          fork
            axi_write(address_a, 0);
            begin
              repeat (offset) @(negedge clk);
              axi_read(address_a);
            end
          join
        end
      end
    join
    wait (!write_busy && !read_busy);
  endtask

  // layer 0 stubs over 15 columns, with centres 7, 16 and 24 in turn to cover every bank
  function automatic logic [63:0] spread_stub(int turn);
    int centres [3] = '{7, 24, 16};
    return make_stub(0, centres[turn % 3] - NUM_COLUMNS / 2, 4095, random_range(-600, 600), random_z(), random_reserved());
  endfunction

  bit crossed_128 [NUM_BANKS];

  // 64 cycles of drops in every bank in one event, with every drop counter read after each 8
  task automatic drops_past();
    int count;
    sync_event();
    for (int burst = 0; burst < 8; burst++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, spread_stub(link + slot + 8 * burst));
        tick();
      end
      idle(12);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        count = model.counter[COUNTER_DROP + bank];
        if (count >= 128 && count < 256) crossed_128[bank] = 1'b1;
        axi_read(ADDR_DROP_COUNT + 4 * bank);
      end
    end
  endtask

  task automatic test_counters();
    start_run();
    measure_write_latency();
    configure_layers(0, 3, 512, 1);

    // stubs with no open event count on every edge
    clears_during(ADDR_STUB_OVERFLOW, ADDR_STUB_OVERFLOW + 12, 120);
    axi_read(ADDR_STUB_OVERFLOW + 4);
    axi_read(ADDR_STUB_OVERFLOW + 8);

    // drops on every edge in banks 6 and 7 from all links
    sync_event();
    clears_during(ADDR_DROP_COUNT + 28, ADDR_DROP_COUNT + 24, 60);
    idle(8);
    axi_read(ADDR_DROP_COUNT + 28);
    axi_read(ADDR_DROP_COUNT + 24);

    // a sync on every cycle
    fork
      begin
        repeat (150) begin
          next_sync = 1'b1;
          tick();
        end
      end
      begin
        for (int round = 0; round < 4; round++) begin
          clear_at_phase(ADDR_SYNC_ERRORS, round % 2, 0);
          axi_read(ADDR_SYNC_ERRORS);
          clear_at_phase(ADDR_SYNC_ERRORS, (round + 1) % 2, 1);
        end
      end
    join
    wait (!write_busy);
    axi_read(ADDR_SYNC_ERRORS);

    // 65 stubs again with a clear of every overflow counter
    close_and_drain();
    sync_event();
    fork
      flood(70);
      begin
        idle(60);
        for (int link = 0; link < NUM_LINKS; link++) clear_at_phase(ADDR_STUB_OVERFLOW + 4 * link, link % 2, 0);
      end
    join
    idle(10);
    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
    for (int bank = 0; bank < NUM_BANKS; bank++) axi_read(ADDR_DROP_COUNT + 4 * bank);

    // every drop counter read on its way past 128 and past 256
    configure_layers(0, 0, 512, 7);
    for (int bank = 0; bank < NUM_BANKS; bank++) axi_write(ADDR_DROP_COUNT + 4 * bank, 0);
    drops_past();
    drops_past();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      require(crossed_128[bank] && model.counter[COUNTER_DROP + bank] > 256 && model.counter[COUNTER_DROP + bank] < COUNT_MAX,
              $sformatf("drop count of bank %0d read between 128 and 255, then above 256", bank));
    end

    // candidate overflow read and cleared while the readout runs
    configure_layers(0, 5, 512, 1);
    wait_sync_window();
    sync_event();
    begin
      logic [63:0] words [$];
      int links [$];
      last_bank_words(words, links);
      for (int layer = 0; layer < 4; layer++) begin
        words.push_back(row_stub(layer, 3, 7));
        links.push_back(layer);
      end
      present_spaced(words, links, 3);
    end
    sync_event();
    fork
      begin
        repeat (12) begin
          axi_read(ADDR_CAND_OVERFLOW);
          repeat (random_range(10, 40)) @(negedge clk);
        end
      end
      begin
        repeat (200) tick();
      end
    join
    axi_read(ADDR_CAND_OVERFLOW);
    axi_write(ADDR_CAND_OVERFLOW, 0);
    axi_read(ADDR_CAND_OVERFLOW);
    close_and_drain();
    read_all_registers();
    require(same_edge_accesses >= 2, "clear and read of one counter at one edge");
    require(model.seen_overflow_events == 1, "candidate overflow during the reads");
  endtask

  // links 0 and 2 cover columns 0 to 14 and 1 to 15, links 1 and 3 columns 17 to 31 and 16 to 30.
  // r 0 gives a step of -1639, and the offset -1228 puts the window's outer edges just beyond the
  // lower edges of rows 9 and 21, so that 13 of the 15 columns take two writes.
  function automatic logic [63:0] drop_stub(int link);
    int centres [NUM_LINKS] = '{7, 24, 8, 23};
    int offset;
    offset = centres[link] - NUM_COLUMNS / 2;
    return make_stub(link, offset, 0, offset * 1639 - 1228, random_z(), random_reserved());
  endfunction

  task automatic flood_cycle();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, drop_stub(link));
    next_sync = 1'b1;
    tick();
  endtask

  function automatic bit counters_saturated();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (index != COUNTER_CAND && model.counter[index] != COUNT_MAX) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_saturation();
    longint saturated;
    longint start;
    start_run();
    configure_layers(0, 3, 512, 7);

    // each event gives 629 sync errors, 566 overflows a link and at least 314 drops in every bank
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
    tick();
    saturated = -1;
    while (saturated < 0 || cycle - saturated < EVENT_CYCLES) begin
      flood_cycle();
      if (saturated < 0 && counters_saturated()) saturated = cycle;
    end
    note($sformatf("drop, overflow and sync error counters all at 65535 from cycle %0d", saturated));
    read_all_registers();

    // clears while the counters count, drops in the first 64 cycles of an event and overflows after
    while (!sync_would_accept()) flood_cycle();
    start = next_edge();
    fork
      repeat (120) flood_cycle();
      begin
        axi_write(ADDR_DROP_COUNT, 0);
        axi_write(ADDR_DROP_COUNT + 4 * (NUM_BANKS - 1), 0);
        axi_read(ADDR_DROP_COUNT);
        axi_read(ADDR_DROP_COUNT + 4 * (NUM_BANKS - 1));
        axi_read(ADDR_DROP_COUNT + 4);
        while (cycle < start + MAX_STUBS + 4) @(negedge clk);
        axi_write(ADDR_STUB_OVERFLOW + 8, 0);
        axi_read(ADDR_STUB_OVERFLOW + 8);
        axi_read(ADDR_STUB_OVERFLOW);
        axi_write(ADDR_SYNC_ERRORS, 0);
        axi_read(ADDR_SYNC_ERRORS);
      end
    join
    require(model.counter[COUNTER_DROP] > 0 && model.counter[COUNTER_DROP + NUM_BANKS - 1] > 0
            && model.counter[COUNTER_DROP + 1] == COUNT_MAX, "drops counted after a clear at 65535");
    require(model.counter[COUNTER_OVERFLOW + 2] > 0 && model.counter[COUNTER_SYNC] > 0, "overflows and sync errors counted after a clear");

    // every drop counter cleared, then read after one more event
    for (int bank = 0; bank < NUM_BANKS; bank++) axi_write(ADDR_DROP_COUNT + 4 * bank, 0);
    while (!sync_would_accept()) flood_cycle();
    repeat (MAX_STUBS) flood_cycle();
    idle(12);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      require(model.counter[COUNTER_DROP + bank] > 0 && model.counter[COUNTER_DROP + bank] < COUNT_MAX,
              $sformatf("drops in bank %0d counted again after its clear", bank));
      axi_read(ADDR_DROP_COUNT + 4 * bank);
    end
    close_and_drain();
    read_all_registers();
  endtask

  // event rules, cell words and windows

  task automatic test_events();
    int drops;
    start_run();

    // stubs before the first sync
    for (int slot = 0; slot < 10; slot++) begin
      put_stub(slot % NUM_LINKS, random_stub());
      if (slot % 3 == 0) put_stub(3, random_stub());
      tick();
    end
    for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
    configure_layers(0, 5, 512, 0);

    // accepted sync with stubs, early syncs with stubs, the 629 and 630 boundary
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 2, 2));
    sync_event();
    idle(100);
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 4, 2));
    next_sync = 1'b1;
    tick();
    while (next_edge() < model.last_accept + EVENT_CYCLES - 1) tick();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 6, 2));
    next_sync = 1'b1;
    tick();
    for (int link = 0; link < NUM_LINKS; link++) put_stub(link, cell_stub(link, 8, 2));
    next_sync = 1'b1;
    tick();
    axi_read(ADDR_SYNC_ERRORS);

    // 65 stubs on link 0, 70 on link 2, layers 6 and 7 taking indices
    for (int slot = 0; slot < 70; slot++) begin
      if (slot < 65) put_stub(0, (slot % 9 == 4) ? make_stub(6 + slot % 2, 0, 2048, 0) : cell_stub(slot % 6, 10 + slot % 3, 12));
      put_stub(2, (slot % 11 == 3) ? make_stub(7, 3, 100, 5) : cell_stub((slot + 1) % 6, 10 + slot % 3, 12 + slot % 2));
      if (slot < 20) put_stub(1, cell_stub(slot % 6, 14, 3 + slot / 6));
      tick();
      tick();
    end

    // overwrite case, where X writes row 4 only and Y, A, B and C then write rows 4 and 5
    sync_event();
    put_stub(0, cell_stub(0, 16, 4));
    idle(10);
    put_stub(0, pair_stub(0, 16, 4));
    put_stub(1, pair_stub(1, 16, 4));
    put_stub(2, pair_stub(2, 16, 4));
    put_stub(3, pair_stub(3, 16, 4));
    idle(10);
    // the other order, with the later layer 0 stub writing row 4 only
    put_stub(0, pair_stub(0, 18, 4));
    put_stub(1, pair_stub(1, 18, 4));
    put_stub(2, pair_stub(2, 18, 4));
    put_stub(3, pair_stub(3, 18, 4));
    idle(10);
    put_stub(3, cell_stub(0, 18, 4));
    idle(10);
    // the same at the array's lowest and highest row pairs
    for (int layer = 0; layer < 4; layer++) put_stub(layer, pair_stub(layer, 22, 0));
    idle(10);
    for (int layer = 0; layer < 4; layer++) put_stub(layer, pair_stub(layer, 23, 30));
    idle(10);
    // two stubs of one layer on one cell in one cycle, where link order decides
    put_stub(1, cell_stub(4, 20, 6));
    put_stub(2, cell_stub(4, 20, 6));
    put_stub(0, cell_stub(0, 20, 6));
    put_stub(3, cell_stub(1, 20, 6));
    idle(10);
    put_stub(0, cell_stub(2, 20, 6));
    idle(10);

    // a late sync, then windows at both edges and rows outside the array
    idle(300);
    configure_layers(0, 2, 1023, 7);
    configure_layers(3, 5, 224, 3);
    axi_write(ADDR_THRESHOLD, 4);
    sync_event();
    for (int slot = 0; slot < 60; slot++) begin
      for (int link = 0; link < NUM_LINKS; link++) put_stub(link, edge_stub());
      idle(4);
    end

    // an event with no sync for 2000 cycles
    configure_layers(0, 5, 256, 2);
    sync_event();
    for (int slot = 0; slot < 90; slot++) begin
      for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub(7));
      idle(22);
    end

    // full queues, all links dropping on one cycle
    sync_event();
    configure_layers(0, 3, 512, 1);
    idle(10);
    flood(12);
    for (int slot = 0; slot < 40; slot++) begin
      for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
      idle(random_range(1, 3));
    end
    sync_event();
    flood(20);

    // drops across an event boundary, with old entries still in the queues
    configure_layers(0, 3, 512, 1);
    while (next_edge() < model.last_accept + EVENT_CYCLES - 6) tick();
    repeat (12) begin
      for (int link = 0; link < NUM_LINKS; link++) put_stub(link, flood_stub(link));
      next_sync = (next_edge() == model.last_accept + EVENT_CYCLES);
      tick();
    end

    // random constants and bursts
    for (int number = 0; number < 3; number++) begin
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        axi_write(ADDR_BEND_SCALE + 4 * layer, $urandom_range(1023));
        axi_write(ADDR_BEND_TOL + 4 * layer, $urandom_range(7));
      end
      axi_write(ADDR_THRESHOLD, random_range(4, 6));
      sync_event();
      for (int slot = 0; slot < 70; slot++) begin
        for (int link = 0; link < NUM_LINKS; link++) if ($urandom_range(3) != 0) put_stub(link, random_stub(7));
        idle(random_range(1, 12));
      end
    end

    // rows that leave the array inside a column, on every link, at both edges and with both step signs
    axi_write(ADDR_THRESHOLD, 4);
    configure_layers(0, 3, 512, 0);
    for (int half = 0; half < 2; half++) begin
      sync_event();
      drops = model.total_drops;
      for (int top = 1; top >= 0; top--) begin
        for (int column = 16 * half; column < 16 * half + 16; column++) begin
          for (int link = 0; link < NUM_LINKS; link++) put_stub(link, crossing_stub(link, column, top));
          idle(4);
        end
      end
      idle(10);
      require(model.total_drops == drops, "edge-crossing stubs without drops");
      for (int column = 16 * half; column < 16 * half + 16; column++) begin
        require(count_layers(model.open_event.cells[column][0]) == 4 && count_layers(model.open_event.cells[column][31]) == 4,
                $sformatf("four-layer cells in rows 0 and 31 of column %0d", column));
      end
    end
    close_and_drain();
    read_all_registers();
    require(model.seen_empty_windows > 0, "empty window");
    require(model.seen_clipped_low > 0 && model.seen_clipped_high > 0, "window clipped at both edges");
    require(model.seen_rows_below > 0 && model.seen_rows_above > 0, "rows below 0 and above 31");
    require(model.seen_high_layers > 0, "layer 6 or 7 stub");
    require(model.seen_overwrites > 0, "later write of a layer to a cell");
    require(model.seen_duplicates >= 3, "duplicates in rows 1, 5 and 31");
    require(model.total_drops > 0 && model.total_overflow_stubs > 0, "drops and overflows");
  endtask

  // one write to row 31 (top) or row 0 of the column, where the other edge of the column lies beyond that row.
  // the step is negative for row 31 below column 16 and for row 0 from column 16 up, because phi must fit in 16 bits.
  function automatic logic [63:0] crossing_stub(int layer, int column, bit top);
    bit negative;
    bit lower_inside;
    int r;
    int step;
    int margin;
    int edge_phi;
    int phi;
    int a;
    int b;
    negative = top ? (column < NUM_COLUMNS / 2) : (column >= NUM_COLUMNS / 2);
    r = negative ? random_range(100, 1500) : random_range(2600, 4000);
    step = phi_step(r);
    margin = random_range(0, (negative ? -step : step) - 1);
    lower_inside = (top != negative);
    edge_phi = top ? 32767 - margin : -32768 + margin;
    phi = edge_phi - (column - NUM_COLUMNS / 2 + (lower_inside ? 0 : 1)) * step;
    a = row_of(phi + (column - NUM_COLUMNS / 2) * step);
    b = row_of(phi + (column + 1 - NUM_COLUMNS / 2) * step);
    if (phi < -32768 || phi > 32767 || (a < b) == negative || (top ? (a + b != 63) : (a + b != -1))) begin
      fail($sformatf("no crossing stub for column %0d row %0d: phi %0d step %0d rows %0d and %0d", column, top ? 31 : 0, phi, step, a, b));
    end
    return make_stub(layer, column - NUM_COLUMNS / 2, r, phi, random_z(), random_reserved());
  endfunction

  function automatic logic [63:0] edge_stub();
    int phi;
    int r;
    case ($urandom_range(5))
      0: phi = -32768 + random_range(0, 40);
      1: phi = 32767 - random_range(0, 40);
      2: phi = -32768 + 2048 * random_range(0, 31) + random_range(-2, 1);
      default: phi = random_range(-32768, 32767);
    endcase
    case ($urandom_range(5))
      0: r = 0;
      1: r = 4095;
      2: r = 2047 + random_range(0, 2);
      default: r = random_range(0, 4095);
    endcase
    return make_stub(random_range(0, 5), ($urandom_range(1) != 0) ? random_range(-32, -20) : random_range(20, 31), r, phi,
                     random_z(), random_reserved());
  endfunction

  // random traffic for the reset runs

  task automatic random_traffic(int cycles);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (sync_would_accept() && $urandom_range(9) == 0) next_sync = 1'b1;
      else if ($urandom_range(299) == 0) next_sync = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if ($urandom_range(5) == 0) put_stub(link, random_stub(($urandom_range(15) == 0) ? 7 : 5));
      end
      if (writes_alive == 0 && $urandom_range(40) == 0) begin
        fork
          random_access(1'b1);
        join_none
      end
      if (reads_alive == 0 && $urandom_range(30) == 0) begin
        fork
          random_access(1'b0);
        join_none
      end
      tick();
    end
  endtask

  function automatic int random_address();
    case ($urandom_range(7))
      0: return ADDR_THRESHOLD;
      1: return ADDR_BEND_SCALE + 4 * random_range(0, 5);
      2: return ADDR_BEND_TOL + 4 * random_range(0, 5);
      3: return ADDR_DROP_COUNT + 4 * random_range(0, NUM_BANKS - 1);
      4: return ADDR_STUB_OVERFLOW + 4 * random_range(0, NUM_LINKS - 1);
      5: return ($urandom_range(1) != 0) ? ADDR_CAND_OVERFLOW : ADDR_SYNC_ERRORS;
      6: return ADDR_ID;
      default: return 4 * random_range(0, 1023);
    endcase
  endfunction

  task automatic random_access(bit write);
    int address;
    logic [31:0] data;
    address = random_address();
    if (write) begin
      if (address == ADDR_THRESHOLD) data = random_range(3, 7);
      else data = $urandom;
      axi_write(address, data, ($urandom_range(7) == 0) ? 4'($urandom_range(15)) : 4'b1111,
                random_range(-2, 2), ($urandom_range(3) == 0) ? random_range(1, 4) : 0, $urandom_range(3) == 0);
    end else begin
      axi_read(address, ($urandom_range(3) == 0) ? random_range(1, 4) : 0, $urandom_range(3) == 0);
    end
  endtask

  task automatic settle_axi();
    while (writes_alive > 0 || reads_alive > 0 || model.bvalid || model.rvalid) @(negedge clk);
  endtask

  task automatic test_core_reset();
    int hold;
    logic [63:0] words [$];
    int links [$];
    start_run();

    // a reset in the middle of a 337-word readout, and a stub in the first cycle after it
    configure_layers(0, 5, 512, 1);
    sync_event();
    last_bank_words(words, links);
    present_spaced(words, links, 3);
    sync_event();
    while (!(model.expected.size() > 0 && model.expected.size() < 250)) tick();
    core_reset_pulse(2);
    wait_core_release();
    put_stub(1, random_stub());
    tick();
    for (int round = 0; round < 8; round++) begin
      random_traffic(random_range(200, 1200));
      hold = (round % 3 == 0) ? 2 : random_range(3, 16);
      settle_axi();
      rst_n <= 1'b0;
      fork
        begin
          axi_write(ADDR_SYNC_ERRORS, 0);
          axi_write(ADDR_BEND_TOL + 4 * (round % NUM_LAYERS), round);
        end
        begin
          axi_read(ADDR_STUB_OVERFLOW + 4 * (round % NUM_LINKS));
          axi_read(ADDR_THRESHOLD);
        end
      join_none
      repeat (hold) begin
        for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
        next_sync = 1'b1;
        tick();
      end
      rst_n <= 1'b1;
      wait_core_release();
      // the first cycle after the reset ends
      case (round % 3)
        0: begin
          next_sync = 1'b1;
          for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
        end
        1: put_stub(round % NUM_LINKS, random_stub());
        default: next_sync = 1'b1;
      endcase
      tick();
      random_traffic(random_range(100, 900));
    end
    settle_axi();
    close_and_drain();
    read_all_registers();
    require(resets_in_readout > 0, "a core reset during a readout");
  endtask

  task automatic test_axi_reset();
    int hold;
    start_run();
    for (int round = 0; round < 10; round++) begin
      random_traffic(random_range(100, 600));
      settle_axi();
      fork
        if (round % 2 == 0) axi_write(ADDR_BEND_SCALE + 4 * (round % NUM_LAYERS), 32'h2aa, 4'b1111, round % 3, round % 4);
        else axi_read(ADDR_THRESHOLD, round % 4);
      join_none
      repeat (random_range(0, 6)) tick();
      hold = (round % 3 == 0) ? 4 : random_range(4, 9);
      assert_axi_reset();
      repeat (hold) begin
        for (int link = 0; link < NUM_LINKS; link++) if ($urandom_range(1) != 0) put_stub(link, random_stub());
        tick();
      end
      axi_rst_n <= 1'b1;
      wait_axi_release();
      // the first cycle after the reset ends
      if (round % 2 == 0) axi_read(ADDR_THRESHOLD);
      else axi_write(ADDR_THRESHOLD, 6);
    end

    // valids presented while the AXI side is in reset must not be taken
    settle_axi();
    axi_write(ADDR_THRESHOLD, 5);
    assert_axi_reset();
    tick();
    s_axi_awaddr <= 12'(ADDR_THRESHOLD);
    s_axi_wdata <= 32'd6;
    s_axi_wstrb <= 4'b1111;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= 12'(ADDR_ID);
    s_axi_arvalid <= 1'b1;
    repeat (5) tick();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    tick();
    axi_rst_n <= 1'b1;
    wait_axi_release();
    axi_read(ADDR_THRESHOLD);

    // a reset with a write response and then a read response held by the master
    for (int channel = 0; channel < 2; channel++) begin
      settle_axi();
      if (channel == 0) axi_write(ADDR_THRESHOLD, 5, 4'b1111, 0, 8, 1'b1);
      else axi_read(ADDR_THRESHOLD, 8, 1'b1);
      tick();
      tick();
      axi_reset_pulse(4);
      wait_axi_release();
      axi_read(ADDR_THRESHOLD);
    end

    // an event accepted during the reset takes the reset values
    settle_axi();
    axi_write(ADDR_THRESHOLD, 6);
    configure_layers(0, 5, 512, 0);
    wait_sync_window();
    idle(2);
    while (axi_clk !== 1'b0) tick();
    assert_axi_reset();
    tick();
    tick();
    next_sync = 1'b1;
    tick();
    tick();
    axi_rst_n <= 1'b1;
    for (int layer = 0; layer < 4; layer++) put_stub(layer, track_stub(layer, 14, 9, scale_reset(layer)));
    tick();
    wait_axi_release();
    idle(40);

    // an AXI reset after an odd number of clears keeps the count
    for (int clears = 1; clears <= 3; clears += 2) begin
      sync_event();
      repeat (12) begin
        next_sync = 1'b1;
        tick();
      end
      for (int clear = 0; clear < clears; clear++) begin
        axi_write(ADDR_SYNC_ERRORS, 0);
        repeat (3) begin
          next_sync = 1'b1;
          tick();
        end
      end
      idle(4);
      axi_reset_pulse(4);
      wait_axi_release();
      axi_read(ADDR_SYNC_ERRORS);
      axi_read(ADDR_THRESHOLD);
    end
    close_and_drain();
    read_all_registers();
    require(resets_in_response > 0, "an AXI reset with a response pending");
  endtask

  // both resets, and resets around a counter clear

  task automatic test_reset_both();
    int gap;
    start_run();
    for (int round = 0; round < 8; round++) begin
      random_traffic(random_range(10, 1500));
      gap = random_range(0, 3);
      if (round % 2 == 0) begin
        fork
          core_reset_pulse(2);
          begin
            repeat (gap) @(negedge clk);
            assert_axi_reset();
            repeat (4) @(negedge clk);
            axi_rst_n <= 1'b1;
          end
        join
      end else begin
        fork
          begin
            repeat (gap) @(negedge clk);
            rst_n <= 1'b0;
            repeat (2) @(negedge clk);
            rst_n <= 1'b1;
          end
          axi_reset_pulse(4);
        join
      end
      wait_both_out_of_reset();
      settle_axi();
      read_all_registers();
      configure_layers(0, 3, 512, 0);
      sync_event();
      for (int layer = 0; layer < 4; layer++) put_stub(layer, cell_stub(layer, 2 * round, round));
      tick();
    end
    settle_axi();
    close_and_drain();

    // a reset in each cycle of a counter clear, with counts on every edge
    for (int domain = 0; domain < 2; domain++) begin
      for (int offset = 0; offset < 10; offset++) begin
        wait_both_out_of_reset();
        settle_axi();
        rst_n <= 1'b0;
        idle(2);
        rst_n <= 1'b1;
        wait_both_out_of_reset();
        fork
          begin
            repeat (20) begin
              for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
              tick();
            end
          end
          begin
            repeat (4) @(negedge clk);
            fork
              axi_write(ADDR_STUB_OVERFLOW + 4 * (offset % NUM_LINKS), 0);
              begin
                repeat (offset) @(negedge clk);
                if (domain == 0) begin
                  rst_n <= 1'b0;
                  repeat (2) @(negedge clk);
                  rst_n <= 1'b1;
                end else begin
                  assert_axi_reset();
                  repeat (4) @(negedge clk);
                  axi_rst_n <= 1'b1;
                end
              end
            join
          end
        join
        wait_both_out_of_reset();
        for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
      end
    end

    // core reset release against a clear, with handshakes from before to after counter access returns
    for (int offset = 0; offset < 8; offset++) begin
      settle_axi();
      rst_n <= 1'b0;
      idle(2);
      rst_n <= 1'b1;
      fork
        begin
          repeat (16) begin
            for (int link = 0; link < NUM_LINKS; link++) put_stub(link, random_stub());
            tick();
          end
        end
        begin
          repeat (offset) @(negedge clk);
          axi_write(ADDR_STUB_OVERFLOW + 4 * (offset % NUM_LINKS), 0);
          axi_read(ADDR_STUB_OVERFLOW + 4 * (offset % NUM_LINKS));
        end
      join
      settle_axi();
      for (int link = 0; link < NUM_LINKS; link++) axi_read(ADDR_STUB_OVERFLOW + 4 * link);
    end
    wait_both_out_of_reset();
    close_and_drain();
  endtask

  // long random traffic with random constants

  task automatic test_random();
    start_run();
    for (int round = 0; round < 30; round++) begin
      random_traffic(random_range(300, 900));
    end
    settle_axi();
    close_and_drain();
    read_all_registers();
    require(requests_held > 0, "a request presented while its channel's response was pending");
  endtask

  // run selection

  initial begin
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    core_sync_count = 0;
    axi_sync_count = 0;
    core_axi_sync_count = 0;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    core_in_reset_axi = 1'b1;
    core_checked = 1'b0;
    axi_checked = 1'b0;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    same_edge_accesses = 0;
    requests_held = 0;
    resets_in_readout = 0;
    resets_in_response = 0;
    core_reset_seen = 1'b1;
    axi_reset_seen = 1'b1;
    core_release_edge = -1;
    axi_release_edge = -1;
    write_handshakes = 0;
    response_handshakes = 0;
    read_handshakes = 0;
    data_handshakes = 0;
    last_write_edge = -1;
    axi_epoch = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    writes_alive = 0;
    reads_alive = 0;
    write_latency = 0;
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
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    case (test_name)
      "workload": max_cycles = 20000;
      "readout": max_cycles = 70000;
      "saturation": max_cycles = 150000;
      default: max_cycles = 60000;
    endcase

    case (test_name)
      "workload": test_workload();
      "readout": test_readout();
      "config": test_config();
      "counters": test_counters();
      "saturation": test_saturation();
      "events": test_events();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (model.expected.size() != 0) fail($sformatf("%0d fitter words never sent", model.expected.size()));
    finish_run();
  end

endmodule
