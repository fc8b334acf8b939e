module htf_csr
  import htf_pkg::*;
#(
  parameter int NUM_COLUMNS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_ready,
  input  logic                        reg_wr_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 reg_wr_addr,
  input  logic [11:0]                 reg_rd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 reg_wr_data,
  input  logic [3:0]                  reg_wr_strb,
  output logic                        reg_wr_error,
  output logic [31:0]                 reg_rd_data,
  output logic                        reg_rd_error,
  output logic [2:0]                  cfg_threshold,
  output logic [5:0][9:0]             cfg_bend_scale,
  output logic [5:0][2:0]             cfg_bend_tol,
  input  logic [NUM_COLUMNS/2-1:0][15:0] drop_count,
  input  logic [3:0][15:0]            overflow_count,
  input  logic [15:0]                 cand_overflow_count,
  input  logic [15:0]                 sync_error_count,
  output logic [NUM_COLUMNS/2-1:0]    drop_clear,
  output logic [3:0]                  overflow_clear,
  output logic                        cand_clear,
  output logic                        sync_error_clear
);

  localparam int NUM_BANKS = NUM_COLUMNS / 2;
  localparam int NUM_COUNTERS = NUM_BANKS + 6;

  typedef enum logic [2:0] {
    REG_NONE,
    REG_ID,
    REG_PARAMS,
    REG_THRESHOLD,
    REG_BEND_SCALE,
    REG_BEND_TOL,
    REG_COUNTER
  } register_t;

  typedef struct packed {
    register_t  kind;
    logic [4:0] index;
  } decode_t;

  decode_t write_target;
  decode_t read_target;
  logic    write_threshold_valid;
  logic    write_counter;
  logic    write_ok;
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [NUM_COUNTERS-1:0][15:0] counters;

  // counters in address order: drops by bank, stub overflow by link, candidates, syncs
  assign counters = {sync_error_count, cand_overflow_count, overflow_count, drop_count};

  // address decode
  assign write_target = decode(reg_wr_addr[11:2]);
  assign read_target = decode(reg_rd_addr[11:2]);

  // write checks
  assign write_threshold_valid = (reg_wr_data == 32'd4) || (reg_wr_data == 32'd5) || (reg_wr_data == 32'd6);
  assign write_counter = (write_target.kind == REG_COUNTER);

  always_comb begin
    case (write_target.kind)
      REG_THRESHOLD: begin
        reg_wr_error = !write_threshold_valid;
      end
      REG_BEND_SCALE, REG_BEND_TOL: begin
        reg_wr_error = 1'b0;
      end
      REG_COUNTER: begin
        reg_wr_error = !core_ready;
      end
      default: begin
        reg_wr_error = 1'b1;
      end
    endcase
    if (reg_wr_strb != 4'hf) begin
      reg_wr_error = 1'b1;
    end
  end

  assign write_ok = reg_wr_en & ~reg_wr_error;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        cfg_bend_scale[layer] <= BEND_SCALE_RESET[layer];
        cfg_bend_tol[layer] <= BEND_TOL_RESET[layer];
      end
    end else if (write_ok) begin
      if (write_target.kind == REG_THRESHOLD) begin
        cfg_threshold <= reg_wr_data[2:0];
      end
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        if (write_target.kind == REG_BEND_SCALE && write_target.index == 5'(layer)) begin
          cfg_bend_scale[layer] <= reg_wr_data[9:0];
        end
        if (write_target.kind == REG_BEND_TOL && write_target.index == 5'(layer)) begin
          cfg_bend_tol[layer] <= reg_wr_data[2:0];
        end
      end
    end
  end

  // clear strobes, high for one cycle after the write handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counter_clear[i] <= write_ok & write_counter & (write_target.index == 5'(i));
      end
    end
  end

  assign drop_clear = counter_clear[NUM_BANKS-1:0];
  assign overflow_clear = counter_clear[NUM_BANKS+3:NUM_BANKS];
  assign cand_clear = counter_clear[NUM_BANKS+4];
  assign sync_error_clear = counter_clear[NUM_BANKS+5];

  // read mux
  always_comb begin
    reg_rd_data = 32'd0;
    reg_rd_error = 1'b0;
    case (read_target.kind)
      REG_ID: begin
        reg_rd_data = BLOCK_ID;
      end
      REG_PARAMS: begin
        reg_rd_data = {16'd0, 8'(NUM_BANKS), 8'(NUM_COLUMNS)};
      end
      REG_THRESHOLD: begin
        reg_rd_data = {29'd0, cfg_threshold};
      end
      REG_BEND_SCALE: begin
        reg_rd_data = {22'd0, cfg_bend_scale[read_target.index[2:0]]};
      end
      REG_BEND_TOL: begin
        reg_rd_data = {29'd0, cfg_bend_tol[read_target.index[2:0]]};
      end
      REG_COUNTER: begin
        if (core_ready) begin
          reg_rd_data = {16'd0, counters[read_target.index]};
        end else begin
          reg_rd_error = 1'b1;
        end
      end
      default: begin
        reg_rd_error = 1'b1;
      end
    endcase
  end

  // word address to register; counters are numbered as in the counters vector
  function automatic decode_t decode(input logic [9:0] word);
    decode_t target;
    target.kind = REG_NONE;
    target.index = 5'd0;
    if (word == ADDR_ID[11:2]) begin
      target.kind = REG_ID;
    end else if (word == ADDR_PARAMS[11:2]) begin
      target.kind = REG_PARAMS;
    end else if (word == ADDR_THRESHOLD[11:2]) begin
      target.kind = REG_THRESHOLD;
    end else if (word >= ADDR_BEND_SCALE[11:2] && word < ADDR_BEND_SCALE[11:2] + 10'(NUM_LAYERS)) begin
      target.kind = REG_BEND_SCALE;
      target.index = 5'(word - ADDR_BEND_SCALE[11:2]);
    end else if (word >= ADDR_BEND_TOL[11:2] && word < ADDR_BEND_TOL[11:2] + 10'(NUM_LAYERS)) begin
      target.kind = REG_BEND_TOL;
      target.index = 5'(word - ADDR_BEND_TOL[11:2]);
    end else if (word >= ADDR_DROP_COUNT[11:2] && word < ADDR_DROP_COUNT[11:2] + 10'(NUM_BANKS)) begin
      target.kind = REG_COUNTER;
      target.index = 5'(word - ADDR_DROP_COUNT[11:2]);
    end else if (word >= ADDR_STUB_OVERFLOW[11:2] && word < ADDR_STUB_OVERFLOW[11:2] + 10'(NUM_LINKS)) begin
      target.kind = REG_COUNTER;
      target.index = 5'(word - ADDR_STUB_OVERFLOW[11:2] + 10'(NUM_BANKS));
    end else if (word == ADDR_CAND_OVERFLOW[11:2]) begin
      target.kind = REG_COUNTER;
      target.index = 5'(NUM_BANKS + 4);
    end else if (word == ADDR_SYNC_ERRORS[11:2]) begin
      target.kind = REG_COUNTER;
      target.index = 5'(NUM_BANKS + 5);
    end
    return target;
  endfunction

endmodule
