package htf_model_pkg;

  // sizes of the block at its default parameters
  localparam int NUM_COLUMNS = 32;
  localparam int NUM_BANKS = NUM_COLUMNS / 2;
  localparam int NUM_ROWS = 32;
  localparam int NUM_LINKS = 4;
  localparam int NUM_LAYERS = 6;
  localparam int EVENT_CYCLES = 630;
  localparam int MAX_STUBS = 64;
  localparam int MAX_CANDIDATES = 48;
  localparam int QUEUE_DEPTH = 8;
  localparam int DRAIN_CYCLES = 32;
  localparam int READOUT_BOUND = 464;

  // counting points, in clk edges after the cause
  localparam int OVERFLOW_DELAY = 1;
  localparam int SYNC_ERROR_DELAY = 1;
  localparam int DROP_DELAY = 4;

  // counters by index
  localparam int COUNTER_DROP = 0;
  localparam int COUNTER_OVERFLOW = NUM_BANKS;
  localparam int COUNTER_CAND = NUM_BANKS + NUM_LINKS;
  localparam int COUNTER_SYNC = NUM_BANKS + NUM_LINKS + 1;
  localparam int NUM_COUNTERS = NUM_BANKS + NUM_LINKS + 2;
  localparam int COUNT_MAX = 65535;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_PARAMS = 'h004;
  localparam int ADDR_THRESHOLD = 'h010;
  localparam int ADDR_BEND_SCALE = 'h020;
  localparam int ADDR_BEND_TOL = 'h040;
  localparam int ADDR_DROP_COUNT = 'h100;
  localparam int ADDR_STUB_OVERFLOW = 'h180;
  localparam int ADDR_CAND_OVERFLOW = 'h190;
  localparam int ADDR_SYNC_ERRORS = 'h194;
  localparam logic [31:0] ID_VALUE = 32'h4854_4601;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic int scale_reset(int layer);
    case (layer)
      0: return 224;
      1: return 240;
      2: return 256;
      3: return 272;
      4: return 288;
      default: return 304;
    endcase
  endfunction

  function automatic int tol_reset(int layer);
    return (layer < 3) ? 1 : 2;
  endfunction

  // stub word fields
  function automatic logic [63:0] make_stub(int layer, int bend, int r, int phi, int z = 0, int reserved = 0);
    logic [63:0] word;
    word[2:0] = layer[2:0];
    word[8:3] = bend[5:0];
    word[20:9] = r[11:0];
    word[36:21] = phi[15:0];
    word[50:37] = z[13:0];
    word[63:51] = reserved[12:0];
    return word;
  endfunction

  function automatic int stub_layer(logic [63:0] word);
    return int'(word[2:0]);
  endfunction

  function automatic int stub_bend(logic [63:0] word);
    return int'($signed(word[8:3]));
  endfunction

  function automatic int stub_r(logic [63:0] word);
    return int'(word[20:9]);
  endfunction

  function automatic int stub_phi(logic [63:0] word);
    return int'($signed(word[36:21]));
  endfunction

  // transform arithmetic, every division floored
  function automatic int phi_step(int r);
    return (r * 3277 - 6711296) >>> 12;
  endfunction

  function automatic int row_of(int x);
    return (x + 32768) >>> 11;
  endfunction

  function automatic int window_centre(int bend, int scale);
    return ((bend * scale) >>> 9) + NUM_COLUMNS / 2;
  endfunction

  // cell writes of one stub, in request order (column, then row)
  function automatic void stub_cells(logic [63:0] word, int scale, int tol, ref int columns[$], ref int rows[$]);
    int centre;
    int first;
    int last;
    int step;
    int phi;
    int a;
    int b;
    int low;
    int high;

    columns.delete();
    rows.delete();
    if (stub_layer(word) >= NUM_LAYERS) return;

    centre = window_centre(stub_bend(word), scale);
    if (centre + tol < 0 || centre - tol > NUM_COLUMNS - 1) return;
    first = (centre - tol < 0) ? 0 : centre - tol;
    last = (centre + tol > NUM_COLUMNS - 1) ? NUM_COLUMNS - 1 : centre + tol;

    step = phi_step(stub_r(word));
    phi = stub_phi(word);
    for (int column = first; column <= last; column++) begin
      a = row_of(phi + (column - NUM_COLUMNS / 2) * step);
      b = row_of(phi + (column + 1 - NUM_COLUMNS / 2) * step);
      low = (a < b) ? a : b;
      high = (a < b) ? b : a;
      if (low >= 0 && low < NUM_ROWS) begin
        columns.push_back(column);
        rows.push_back(low);
      end
      if (high != low && high >= 0 && high < NUM_ROWS) begin
        columns.push_back(column);
        rows.push_back(high);
      end
    end
  endfunction

  // window and row cases of one stub, for the run summaries
  function automatic logic [4:0] stub_cases(logic [63:0] word, int scale, int tol);
    logic [4:0] cases = '0;
    int centre;
    int step;
    int row;
    if (stub_layer(word) >= NUM_LAYERS) return cases;
    centre = window_centre(stub_bend(word), scale);
    if (centre + tol < 0 || centre - tol > NUM_COLUMNS - 1) begin
      cases[0] = 1'b1;
      return cases;
    end
    cases[1] = (centre - tol < 0);
    cases[2] = (centre + tol > NUM_COLUMNS - 1);
    step = phi_step(stub_r(word));
    for (int column = (centre - tol < 0) ? 0 : centre - tol; column <= centre + tol && column < NUM_COLUMNS; column++) begin
      for (int side = 0; side < 2; side++) begin
        row = row_of(stub_phi(word) + (column + side - NUM_COLUMNS / 2) * step);
        if (row < 0) cases[3] = 1'b1;
        if (row >= NUM_ROWS) cases[4] = 1'b1;
      end
    end
    return cases;
  endfunction

  function automatic int count_layers(logic [63:0] word);
    int count = 0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      if (word[9 * layer + 8]) count++;
    end
    return count;
  endfunction

  function automatic logic [63:0] header_word(int number, int column, int row, logic [5:0] mask);
    logic [63:0] word = '0;
    word[63:62] = 2'b01;
    word[61:46] = number[15:0];
    word[45:41] = column[4:0];
    word[40:36] = row[4:0];
    word[35:30] = mask;
    return word;
  endfunction

  function automatic logic [63:0] stub_output(logic [63:0] stub);
    logic [63:0] word = '0;
    word[63:62] = 2'b10;
    word[50:0] = stub[50:0];
    return word;
  endfunction

  function automatic logic [63:0] trailer_word(int number, int found, int sent, logic [3:0] overflow, bit dropped);
    logic [63:0] word = '0;
    word[63:62] = 2'b11;
    word[61:46] = number[15:0];
    word[45:35] = found[10:0];
    word[34:29] = sent[5:0];
    word[28] = (found > MAX_CANDIDATES);
    word[27:24] = overflow;
    word[23] = dropped;
    return word;
  endfunction

  class htf_event;
    int number;
    int threshold;
    int bend_scale [NUM_LAYERS];
    int bend_tol [NUM_LAYERS];
    longint open_cycle;
    longint close_cycle;
    int stub_count [NUM_LINKS];
    logic [63:0] stubs [NUM_LINKS][MAX_STUBS];
    logic [3:0] overflow;
    bit dropped;
    bit written [NUM_COLUMNS][NUM_ROWS];
    logic [63:0] cells [NUM_COLUMNS][NUM_ROWS];
    int found;
    int sent;
    int words;
    int candidates_in_bank [NUM_BANKS];
    longint trailer_cycle;
    bit bound_reported;

    function new(int number);
      this.number = number;
      overflow = '0;
      dropped = 1'b0;
      found = 0;
      sent = 0;
      words = 0;
      trailer_cycle = -1;
      bound_reported = 1'b0;
      for (int link = 0; link < NUM_LINKS; link++) stub_count[link] = 0;
      for (int column = 0; column < NUM_COLUMNS; column++) begin
        for (int row = 0; row < NUM_ROWS; row++) begin
          written[column][row] = 1'b0;
          cells[column][row] = '0;
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) candidates_in_bank[bank] = 0;
    endfunction
  endclass

  class htf_request;
    htf_event owner;
    int column;
    int row;
    int layer;
    int link;
    int index;
  endclass

  // queue methods go through a plain handle, because Verilator 5.046 applies push_back and
  // pop_front to a bounds-checked temporary copy when the queue is reached through a computed index
  class htf_request_list;
    htf_request items [$];
  endclass

  class htf_word;
    logic [63:0] data;
    htf_event owner;
    bit last;
  endclass

  class htf_model;

    // configuration registers on axi_clk
    int threshold;
    int bend_scale [NUM_LAYERS];
    int bend_tol [NUM_LAYERS];

    // response registers of the slave
    bit bvalid;
    logic [1:0] bresp;
    bit rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata_options [$];
    int read_address;

    // counters on clk
    int counter [NUM_COUNTERS];
    int pending_count [NUM_COUNTERS][8];
    longint clear_edge [NUM_COUNTERS];

    // candidate overflow while a readout may still add to it
    bit cand_window;
    int cand_increment;
    int cand_values [$];
    bit cand_applied [$];

    // events
    bit any_accepted;
    longint last_accept;
    int event_count;
    htf_event open_event;
    htf_event closed_events [$];
    htf_event outstanding [$];

    // bank queues, the requests of one cycle and the readout stream
    htf_request_list bank_queue [NUM_BANKS];
    htf_request_list requests [NUM_BANKS];
    htf_word expected [$];

    // totals for the run summary
    int seen_empty_windows;
    int seen_clipped_low;
    int seen_clipped_high;
    int seen_rows_below;
    int seen_rows_above;
    int seen_high_layers;
    int seen_overwrites;
    int seen_duplicates;
    int seen_overflow_events;
    int total_drops;
    int total_events;
    int total_candidates;
    int total_overflow_stubs;
    int max_readout_cycles;

    function new();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_queue[bank] = new();
        requests[bank] = new();
      end
      reset_axi();
      reset_core();
      seen_empty_windows = 0;
      seen_clipped_low = 0;
      seen_clipped_high = 0;
      seen_rows_below = 0;
      seen_rows_above = 0;
      seen_high_layers = 0;
      seen_overwrites = 0;
      seen_duplicates = 0;
      seen_overflow_events = 0;
      total_drops = 0;
      total_events = 0;
      total_candidates = 0;
      total_overflow_stubs = 0;
      max_readout_cycles = 0;
    endfunction

    function void reset_axi();
      threshold = 4;
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        bend_scale[layer] = scale_reset(layer);
        bend_tol[layer] = tol_reset(layer);
      end
      bvalid = 1'b0;
      bresp = RESP_OKAY;
      rvalid = 1'b0;
      rresp = RESP_OKAY;
      rdata_options.delete();
    endfunction

    function void reset_core();
      htf_request_list queue;
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        counter[index] = 0;
        clear_edge[index] = -1;
        for (int slot = 0; slot < 8; slot++) pending_count[index][slot] = 0;
      end
      cand_window = 1'b0;
      cand_increment = 0;
      cand_values.delete();
      cand_applied.delete();
      any_accepted = 1'b0;
      last_accept = 0;
      event_count = 0;
      open_event = null;
      closed_events.delete();
      outstanding.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        queue = bank_queue[bank];
        queue.items.delete();
      end
      expected.delete();
    endfunction

    // counters

    function void schedule_count(int index, longint cycle, int amount);
      pending_count[index][cycle % 8] += amount;
    endfunction

    function int saturate(int value);
      return (value > COUNT_MAX) ? COUNT_MAX : value;
    endfunction

    function void update_counters(longint cycle);
      bit clear;
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        clear = (clear_edge[index] == cycle);
        if (clear) clear_edge[index] = -1;
        counter[index] = saturate((clear ? 0 : counter[index]) + pending_count[index][cycle % 8]);
        pending_count[index][cycle % 8] = 0;
        if (index == COUNTER_CAND && cand_window) update_cand_window(clear);
      end
    endfunction

    // every order of the readout's count against clears that the window allows
    function void update_cand_window(bit clear);
      int values [$];
      bit applied [$];
      int value;
      for (int state = 0; state < cand_values.size(); state++) begin
        value = clear ? 0 : cand_values[state];
        add_cand_state(values, applied, value, cand_applied[state]);
        if (!cand_applied[state]) add_cand_state(values, applied, saturate(value + cand_increment), 1'b1);
      end
      cand_values = values;
      cand_applied = applied;
      if (cand_increment == 0 && cand_values.size() == 1) begin
        counter[COUNTER_CAND] = cand_values[0];
        cand_window = 1'b0;
      end
    endfunction

    function void add_cand_state(ref int values[$], ref bit applied[$], input int value, input bit was_applied);
      for (int state = 0; state < values.size(); state++) begin
        if (values[state] == value && applied[state] == was_applied) return;
      end
      values.push_back(value);
      applied.push_back(was_applied);
    endfunction

    function void open_cand_window(int increment);
      if (!cand_window) begin
        cand_values.delete();
        cand_values.push_back(counter[COUNTER_CAND]);
      end
      cand_applied.delete();
      foreach (cand_values[state]) cand_applied.push_back(1'b0);
      cand_increment = increment;
      cand_window = 1'b1;
    endfunction

    // the trailer is out, so the count has been added, and a clear in the window may leave two values
    function void close_cand_window();
      int values [$];
      bit applied [$];
      for (int state = 0; state < cand_values.size(); state++) begin
        if (cand_applied[state]) add_cand_state(values, applied, cand_values[state], 1'b1);
      end
      cand_values = values;
      cand_applied = applied;
      cand_increment = 0;
      if (cand_values.size() == 1) begin
        counter[COUNTER_CAND] = cand_values[0];
        cand_window = 1'b0;
      end
    endfunction

    function void counter_options(int index, ref logic [31:0] options[$]);
      options.delete();
      if (index == COUNTER_CAND && cand_window) begin
        for (int state = 0; state < cand_values.size(); state++) options.push_back(32'(cand_values[state]));
      end else begin
        options.push_back(32'(counter[index]));
      end
    endfunction

    // register map

    function int counter_of(int address);
      int offset;
      offset = address & 'hffc;
      if (offset >= ADDR_DROP_COUNT && offset < ADDR_DROP_COUNT + 4 * NUM_BANKS) return COUNTER_DROP + (offset - ADDR_DROP_COUNT) / 4;
      if (offset >= ADDR_STUB_OVERFLOW && offset < ADDR_STUB_OVERFLOW + 4 * NUM_LINKS) return COUNTER_OVERFLOW + (offset - ADDR_STUB_OVERFLOW) / 4;
      if (offset == ADDR_CAND_OVERFLOW) return COUNTER_CAND;
      if (offset == ADDR_SYNC_ERRORS) return COUNTER_SYNC;
      return -1;
    endfunction

    function void read_register(int address, bit core_in_reset, ref logic [31:0] options[$], output logic [1:0] resp);
      int offset;
      int index;
      offset = address & 'hffc;
      index = counter_of(address);
      options.delete();
      resp = RESP_OKAY;
      if (index >= 0) begin
        if (core_in_reset) begin
          resp = RESP_SLVERR;
          options.push_back(32'd0);
        end else begin
          counter_options(index, options);
        end
      end else if (offset == ADDR_ID) begin
        options.push_back(ID_VALUE);
      end else if (offset == ADDR_PARAMS) begin
        options.push_back(32'(NUM_COLUMNS) | (32'(NUM_BANKS) << 8));
      end else if (offset == ADDR_THRESHOLD) begin
        options.push_back(32'(threshold));
      end else if (offset >= ADDR_BEND_SCALE && offset < ADDR_BEND_SCALE + 4 * NUM_LAYERS) begin
        options.push_back(32'(bend_scale[(offset - ADDR_BEND_SCALE) / 4]));
      end else if (offset >= ADDR_BEND_TOL && offset < ADDR_BEND_TOL + 4 * NUM_LAYERS) begin
        options.push_back(32'(bend_tol[(offset - ADDR_BEND_TOL) / 4]));
      end else begin
        resp = RESP_SLVERR;
        options.push_back(32'd0);
      end
    endfunction

    function logic [1:0] write_register(longint cycle, int address, logic [31:0] data, logic [3:0] strobe, bit core_in_reset);
      int offset;
      int index;
      offset = address & 'hffc;
      index = counter_of(address);
      if (strobe != 4'b1111) return RESP_SLVERR;
      if (index >= 0) begin
        if (core_in_reset) return RESP_SLVERR;
        clear_edge[index] = cycle + 1;
        return RESP_OKAY;
      end
      if (offset == ADDR_THRESHOLD) begin
        if (data != 4 && data != 5 && data != 6) return RESP_SLVERR;
        threshold = int'(data);
        return RESP_OKAY;
      end
      if (offset >= ADDR_BEND_SCALE && offset < ADDR_BEND_SCALE + 4 * NUM_LAYERS) begin
        bend_scale[(offset - ADDR_BEND_SCALE) / 4] = int'(data[9:0]);
        return RESP_OKAY;
      end
      if (offset >= ADDR_BEND_TOL && offset < ADDR_BEND_TOL + 4 * NUM_LAYERS) begin
        bend_tol[(offset - ADDR_BEND_TOL) / 4] = int'(data[2:0]);
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    // one axi_clk edge; the caller checks the outputs against the state before this call
    function void axi_edge(longint cycle, bit in_reset, bit core_in_reset,
                           bit write_handshake, int awaddr, logic [31:0] wdata, logic [3:0] wstrb, bit bready,
                           bit read_handshake, int araddr, bit rready);
      logic [31:0] options [$];
      logic [1:0] resp;

      if (in_reset) begin
        reset_axi();
        return;
      end

      // a read and a write at one edge, where the read sees the old value
      if (rvalid && rready) begin
        rvalid = 1'b0;
        rdata_options.delete();
        rresp = RESP_OKAY;
      end
      if (read_handshake) begin
        read_register(araddr, core_in_reset, options, resp);
        read_address = araddr;
        rvalid = 1'b1;
        rdata_options = options;
        rresp = resp;
      end

      if (bvalid && bready) begin
        bvalid = 1'b0;
        bresp = RESP_OKAY;
      end
      if (write_handshake) begin
        bresp = write_register(cycle, awaddr, wdata, wstrb, core_in_reset);
        bvalid = 1'b1;
      end
    endfunction

    // cell writes

    function void count_cases(logic [63:0] word);
      logic [4:0] cases;
      int layer;
      layer = stub_layer(word);
      if (layer >= NUM_LAYERS) begin
        seen_high_layers++;
        return;
      end
      cases = stub_cases(word, open_event.bend_scale[layer], open_event.bend_tol[layer]);
      seen_empty_windows += cases[0];
      seen_clipped_low += cases[1];
      seen_clipped_high += cases[2];
      seen_rows_below += cases[3];
      seen_rows_above += cases[4];
    endfunction

    function void clear_requests();
      htf_request_list list;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        list = requests[bank];
        list.items.delete();
      end
    endfunction

    function void make_requests(htf_event owner, int link, int index, logic [63:0] word);
      int columns [$];
      int rows [$];
      htf_request request;
      htf_request_list list;
      int layer;
      layer = stub_layer(word);
      if (layer >= NUM_LAYERS) return;
      stub_cells(word, owner.bend_scale[layer], owner.bend_tol[layer], columns, rows);
      for (int item = 0; item < columns.size(); item++) begin
        request = new();
        request.owner = owner;
        request.column = columns[item];
        request.row = rows[item];
        request.layer = layer;
        request.link = link;
        request.index = index;
        list = requests[columns[item] / 2];
        list.items.push_back(request);
      end
    endfunction

    function void write_cell(htf_request request);
      htf_event owner;
      logic [8:0] field;
      owner = request.owner;
      field = {1'b1, 2'(request.link), 6'(request.index)};
      if (!owner.written[request.column][request.row]) begin
        owner.written[request.column][request.row] = 1'b1;
        owner.cells[request.column][request.row] = '0;
      end else if (owner.cells[request.column][request.row][9 * request.layer + 8]) begin
        seen_overwrites++;
      end
      owner.cells[request.column][request.row][9 * request.layer +: 9] = field;
    endfunction

    // drops that the requests of one cycle would cause, to plan drop-free traffic
    function int drops_if_presented(logic [3:0] valid, logic [63:0] data [NUM_LINKS]);
      int drops = 0;
      int free;
      if (open_event == null) return 0;
      clear_requests();
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (valid[link]) make_requests(open_event, link, 0, data[link]);
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        free = QUEUE_DEPTH - bank_queue[bank].items.size();
        if (requests[bank].items.size() > free) drops += requests[bank].items.size() - free;
      end
      clear_requests();
      return drops;
    endfunction

    // readout of a closed event

    function void build_readout(htf_event owner);
      bit candidate [NUM_ROWS];
      htf_word item;
      logic [63:0] content;
      logic [5:0] mask;
      int link;
      int index;

      for (int column = 0; column < NUM_COLUMNS; column++) begin
        for (int row = 0; row < NUM_ROWS; row++) begin
          candidate[row] = owner.written[column][row] && count_layers(owner.cells[column][row]) >= owner.threshold;
        end
        for (int row = 0; row < NUM_ROWS; row++) begin
          if (!candidate[row]) continue;
          content = owner.cells[column][row];
          if (row > 0 && candidate[row - 1] && owner.cells[column][row - 1] == content) begin
            seen_duplicates++;
            continue;
          end
          owner.found++;
          owner.candidates_in_bank[column / 2]++;
          if (owner.sent >= MAX_CANDIDATES) continue;
          owner.sent++;
          for (int layer = 0; layer < NUM_LAYERS; layer++) mask[layer] = content[9 * layer + 8];
          item = new();
          item.data = header_word(owner.number, column, row, mask);
          item.owner = owner;
          expected.push_back(item);
          for (int layer = 0; layer < NUM_LAYERS; layer++) begin
            if (!mask[layer]) continue;
            link = int'(content[9 * layer + 6 +: 2]);
            index = int'(content[9 * layer +: 6]);
            item = new();
            item.data = stub_output(owner.stubs[link][index]);
            item.owner = owner;
            expected.push_back(item);
          end
        end
      end

      item = new();
      item.data = trailer_word(owner.number, owner.found, owner.sent, owner.overflow, owner.dropped);
      item.owner = owner;
      item.last = 1'b1;
      expected.push_back(item);
      owner.words = 0;
      foreach (expected[position]) if (expected[position].owner == owner) owner.words++;
      total_candidates += owner.found;
      if (owner.found > MAX_CANDIDATES) seen_overflow_events++;
      if (owner.found > MAX_CANDIDATES) open_cand_window(owner.found - MAX_CANDIDATES);
    endfunction

    // the trailer of the oldest outstanding event was seen on the fitter link
    function void trailer_seen(htf_event owner, longint cycle);
      int cycles;
      owner.trailer_cycle = cycle;
      cycles = int'(cycle - owner.close_cycle);
      if (cycles > max_readout_cycles) max_readout_cycles = cycles;
      if (cand_window && owner.found > MAX_CANDIDATES) close_cand_window();
      foreach (outstanding[position]) begin
        if (outstanding[position] == owner) begin
          outstanding.delete(position);
          break;
        end
      end
    endfunction

    // one clk edge; the caller checks trk_* against expected before this call
    function void core_edge(longint cycle, bit in_reset, logic [3:0] valid, logic [63:0] data [NUM_LINKS], bit sync);
      htf_request request;
      htf_event owner;
      htf_request_list queue;
      bit accepted;
      bit waiting;
      int free;
      int index;

      if (in_reset) begin
        reset_core();
        return;
      end

      update_counters(cycle);

      // readout starts DRAIN_CYCLES after the close
      while (closed_events.size() > 0 && closed_events[0].close_cycle + DRAIN_CYCLES <= cycle) begin
        build_readout(closed_events.pop_front());
      end

      // sync acceptance
      accepted = 1'b0;
      if (sync) begin
        if (!any_accepted || cycle >= last_accept + EVENT_CYCLES) begin
          accepted = 1'b1;
        end else begin
          schedule_count(COUNTER_SYNC, cycle + SYNC_ERROR_DELAY, 1);
        end
      end
      if (accepted) begin
        if (open_event != null) begin
          open_event.close_cycle = cycle;
          closed_events.push_back(open_event);
          outstanding.push_back(open_event);
        end
        open_event = new(event_count);
        open_event.open_cycle = cycle;
        open_event.threshold = threshold;
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          open_event.bend_scale[layer] = bend_scale[layer];
          open_event.bend_tol[layer] = bend_tol[layer];
        end
        event_count = (event_count + 1) % 65536;
        last_accept = cycle;
        any_accepted = 1'b1;
        total_events++;
      end

      // stub index, store and requests
      clear_requests();
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (!valid[link]) continue;
        if (open_event == null || open_event.stub_count[link] >= MAX_STUBS) begin
          schedule_count(COUNTER_OVERFLOW + link, cycle + OVERFLOW_DELAY, 1);
          total_overflow_stubs++;
          if (open_event != null) open_event.overflow[link] = 1'b1;
          continue;
        end
        index = open_event.stub_count[link];
        count_cases(data[link]);
        open_event.stubs[link][index] = data[link];
        open_event.stub_count[link]++;
        make_requests(open_event, link, index, data[link]);
      end

      // ordered accept or drop, then one write a bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        queue = bank_queue[bank];
        free = QUEUE_DEPTH - queue.items.size();
        waiting = (free < QUEUE_DEPTH);
        for (int position = 0; position < requests[bank].items.size(); position++) begin
          request = requests[bank].items[position];
          if (position < free) begin
            queue.items.push_back(request);
          end else begin
            schedule_count(COUNTER_DROP + bank, cycle + DROP_DELAY, 1);
            request.owner.dropped = 1'b1;
            total_drops++;
          end
        end
        if (waiting) begin
          request = queue.items.pop_front();
          write_cell(request);
        end
      end
    endfunction

  endclass

endpackage
