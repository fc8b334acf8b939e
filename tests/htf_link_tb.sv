`timescale 1ns/1ps

// the stub store write and the stub index of a link cannot be seen at the ports, so a probe
// is bound into every link unit. the bench therefore needs the RTL hierarchy.
package htf_link_probes;

  class link_record;
    string path;
    int accepted;
    int disabled;
    int stores;
    int errors;
    logic enables [$];
  endclass

  link_record links [int];

endpackage

module htf_link_probe #(
  parameter int LINK = 0,
  parameter int INDEX_BITS = 6
) (
  input wire                  clk,
  input wire                  rst_n,
  input wire                  stub_valid,
  input wire                  evt_accept,
  input wire                  evt_open,
  input wire                  link_enable,
  input wire                  lk_valid,
  input wire                  store_wr_en,
  input wire [INDEX_BITS:0]   stub_count,
  input wire [INDEX_BITS:0]   stub_index
);

  htf_link_probes::link_record record;

  // own copies of the port valid register and of the enable of the open event
  bit port_valid;
  bit event_enable;

  // what the previous edge saw
  bit accepted_last;
  bit disabled_last;
  logic [INDEX_BITS:0] index_last;

  initial begin
    record = new();
    record.path = $sformatf("%m");
    htf_link_probes::links[LINK] = record;
  end

  function automatic void report(string message);
    record.errors++;
    if (record.errors <= 10) $display("ERROR link %0d at %0t: %s", LINK, $realtime, message);
    if (record.errors == 10) $display("ERROR link %0d: further errors not printed", LINK);
  endfunction

  always @(posedge clk) begin
    bit enabled;
    bit disabled_stub;
    if (rst_n !== 1'b1) begin
      port_valid = 1'b0;
      event_enable = 1'b1;
      accepted_last = 1'b0;
      disabled_last = 1'b0;
    end else begin

      // results of the previous edge
      if (store_wr_en === 1'b1) record.stores++;
      if (store_wr_en !== 1'b0 && !accepted_last) begin
        report("stub store written with no stub accepted at the edge before");
      end
      if (disabled_last && store_wr_en !== 1'b0) begin
        report("stub store written for a stub on a link its event disabled");
      end
      if (disabled_last && stub_count !== index_last) begin
        report($sformatf("stub index went from %0d to %0d for a stub on a link its event disabled",
                         index_last, stub_count));
      end

      // this edge
      enabled = evt_accept ? link_enable : event_enable;
      if (evt_accept) begin
        event_enable = link_enable;
        record.enables.push_back(link_enable);
      end
      disabled_stub = port_valid && evt_open === 1'b1 && !enabled;
      if (disabled_stub) record.disabled++;
      if (lk_valid === 1'b1) record.accepted++;
      if (disabled_stub && lk_valid !== 1'b0) report("stub on a link its event disabled was accepted");
      accepted_last = lk_valid === 1'b1;
      disabled_last = disabled_stub;
      index_last = stub_index;
      port_valid = stub_valid === 1'b1;
    end
  end

endmodule

module htf_link_tb;

  import htf_model_pkg::*;
  import htf_link_probes::*;

  // link masks of the events in turn; the second is overwritten while its event is open
  localparam logic [3:0] EVENT_MASKS [4] = '{4'b0101, 4'b1010, 4'b0000, 4'b1111};
  localparam logic [3:0] LATE_MASK = 4'b0101;
  localparam int STUB_CYCLES = 20;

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
  logic        s_axi_wvalid;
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
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (4'b1111),
    .s_axi_wvalid (s_axi_wvalid),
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

  bind htf_link_in htf_link_probe #(
    .LINK      (LINK),
    .INDEX_BITS(INDEX_BITS)
  ) u_link_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .stub_valid (stub_valid),
    .evt_accept (evt_accept),
    .evt_open   (evt_open),
    .link_enable(link_enable),
    .lk_valid   (lk_valid),
    .store_wr_en(store_wr_en),
    .stub_count (stub_count),
    .stub_index (stub_index)
  );

  link_record probe [NUM_LINKS];

  int seed;
  longint cycle;
  longint max_cycles;
  longint last_sync;
  int errors;
  int stubs_sent;
  int events_sent;
  logic [3:0] sent_masks [$];

  logic [63:0] next_data [NUM_LINKS];
  logic [3:0] next_valid;
  bit next_sync;

  int write_handshakes;
  int response_handshakes;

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
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void require(bit reached, string what);
    if (!reached) fail($sformatf("stimulus did not reach: %s", what));
  endfunction

  // watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  end

  // AXI handshakes
  always @(posedge axi_clk) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      write_handshakes++;
    end
    if (s_axi_bvalid === 1'b1) response_handshakes++;
  end

  task automatic axi_write(int address, logic [31:0] data);
    int handshakes;
    int responses;
    longint start;
    handshakes = write_handshakes;
    responses = response_handshakes;
    start = cycle;
    s_axi_awaddr <= 12'(address);
    s_axi_wdata <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    while (write_handshakes == handshakes) begin
      @(negedge clk);
      if (cycle - start > 64) begin
        fail($sformatf("write to %h not accepted", address));
        break;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (response_handshakes == responses) begin
      @(negedge clk);
      if (cycle - start > 128) begin
        fail($sformatf("no response to the write to %h", address));
        break;
      end
    end
  endtask

  // stubs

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

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void put_stubs();
    for (int link = 0; link < NUM_LINKS; link++) begin
      next_valid[link] = 1'b1;
      next_data[link] = make_stub(random_range(0, 7), random_range(-32, 31), random_range(0, 4095),
                                  random_range(-32768, 32767), random_range(-8192, 8191), random_range(0, 8191));
      stubs_sent++;
    end
  endfunction

  task automatic stub_cycles(int cycles);
    repeat (cycles) begin
      put_stubs();
      tick();
    end
  endtask

  // the sync tick carries stubs too, since the link takes the enable straight from the register there
  task automatic sync_event(logic [3:0] mask);
    axi_write(ADDR_LINK_ENABLE, {28'd0, mask});
    idle(4);
    while (events_sent > 0 && cycle + 1 < last_sync + longint'(EVENT_CYCLES) + 2) tick();
    next_sync = 1'b1;
    put_stubs();
    tick();
    last_sync = cycle;
    events_sent++;
    sent_masks.push_back(mask);
  endtask

  // probes

  function automatic void find_probes();
    string expected;
    for (int link = 0; link < NUM_LINKS; link++) begin
      probe[link] = null;
      expected = $sformatf("dut.g_link[%0d].u_link_in.u_link_probe", link);
      if (!links.exists(link)) begin
        fail($sformatf("no probe in link %0d", link));
        continue;
      end
      probe[link] = links[link];
      if (probe[link].path.len() < expected.len() ||
          probe[link].path.substr(probe[link].path.len() - expected.len(), probe[link].path.len() - 1) != expected) begin
        fail($sformatf("probe of link %0d found at %s", link, probe[link].path));
      end
    end
  endfunction

  // end of a run

  function automatic void final_checks();
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (probe[link] == null) continue;
      if (probe[link].enables.size() != sent_masks.size()) begin
        fail($sformatf("link %0d saw %0d events where %0d were sent", link, probe[link].enables.size(), sent_masks.size()));
        continue;
      end
      foreach (sent_masks[event_number]) begin
        if (probe[link].enables[event_number] !== sent_masks[event_number][link]) begin
          fail($sformatf("link %0d took enable %b for event %0d, written %b", link,
                         probe[link].enables[event_number], event_number, sent_masks[event_number][link]));
        end
      end
      require(probe[link].disabled > 0, $sformatf("link %0d stub in an event that disabled it", link));
      require(probe[link].accepted > 0, $sformatf("link %0d stub accepted", link));
      require(probe[link].stores == probe[link].accepted, $sformatf("link %0d every accepted stub stored", link));
    end
  endfunction

  function automatic void finish_run();
    int probe_errors;
    probe_errors = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (probe[link] == null) continue;
      probe_errors += probe[link].errors;
      $display("SUMMARY link %0d accepted %0d stored %0d disabled %0d", link, probe[link].accepted,
               probe[link].stores, probe[link].disabled);
    end
    $display("SUMMARY cycles %0d events %0d stubs %0d", cycle, events_sent, stubs_sent);
    errors += probe_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    stubs_sent = 0;
    events_sent = 0;
    last_sync = 0;
    max_cycles = 4000;
    write_handshakes = 0;
    response_handshakes = 0;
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
    s_axi_wvalid = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    @(negedge clk);
    idle(6);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    idle(8);
    find_probes();

    // stubs before the first event are dropped
    stub_cycles(4);
    idle(4);

    foreach (EVENT_MASKS[event_number]) begin
      sync_event(EVENT_MASKS[event_number]);
      stub_cycles(STUB_CYCLES);
      if (event_number == 1) begin
        axi_write(ADDR_LINK_ENABLE, {28'd0, LATE_MASK});
        idle(4);
        stub_cycles(STUB_CYCLES);
      end
    end
    idle(24);

    final_checks();
    finish_run();
  end

endmodule
