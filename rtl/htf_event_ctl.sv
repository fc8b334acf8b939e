module htf_event_ctl
  import htf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stub_sync,
  input  logic [2:0]       cfg_threshold,
  input  logic [5:0][9:0]  cfg_bend_scale,
  input  logic [5:0][2:0]  cfg_bend_tol,
  input  logic             sync_error_clear,
  output logic             evt_accept,
  output logic             evt_open,
  output logic             evt_parity,
  output logic [5:0][9:0]  fill_bend_scale,
  output logic [5:0][2:0]  fill_bend_tol,
  output logic             rd_start,
  output logic             rd_parity,
  output logic [15:0]      rd_event,
  output logic [2:0]       rd_threshold,
  output logic [15:0]      sync_error_count
);

  logic            sync_port;
  logic [9:0]      gap_count;
  logic            gap_done;
  logic            event_open;
  logic [15:0]     event_number;
  logic            open_parity;
  logic            event_close;
  logic [4:0]      drain_count;
  logic            drain_busy;
  logic [1:0][2:0]      threshold_copy;
  logic [1:0][5:0][9:0] bend_scale_copy;
  logic [1:0][5:0][2:0] bend_tol_copy;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_port <= 1'b0;
    end else begin
      sync_port <= stub_sync;
    end
  end

  // acceptance
  assign open_parity = event_number[0];
  assign evt_accept = sync_port & gap_done;
  assign evt_open = event_open | evt_accept;
  assign evt_parity = open_parity ^ evt_accept;
  assign event_close = evt_accept & event_open;

  // the count starts at the accept edge, so gap_done rises in the cycle that holds
  // the port register of a sync presented EVENT_CYCLES cycles after the accepted one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= 10'd0;
      gap_done <= 1'b1;
    end else if (evt_accept) begin
      gap_count <= 10'(EVENT_CYCLES - 1);
      gap_done <= 1'b0;
    end else if (!gap_done) begin
      gap_count <= gap_count - 10'd1;
      gap_done <= (gap_count == 10'd1);
    end
  end

  // event number and parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      event_number <= 16'hffff;
    end else if (evt_accept) begin
      event_open <= 1'b1;
      event_number <= event_number + 16'd1;
    end
  end

  // configuration copies
  always_ff @(posedge clk) begin
    if (evt_accept) begin
      threshold_copy[evt_parity] <= cfg_threshold;
      bend_scale_copy[evt_parity] <= cfg_bend_scale;
      bend_tol_copy[evt_parity] <= cfg_bend_tol;
    end
  end

  // the stub that comes with an accepted sync already needs the new constants
  assign fill_bend_scale = evt_accept ? cfg_bend_scale : bend_scale_copy[open_parity];
  assign fill_bend_tol = evt_accept ? cfg_bend_tol : bend_tol_copy[open_parity];

  // closed event
  always_ff @(posedge clk) begin
    if (event_close) begin
      rd_parity <= open_parity;
      rd_event <= event_number;
      rd_threshold <= threshold_copy[open_parity];
    end
  end

  // drain timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_count <= 5'd0;
      rd_start <= 1'b0;
    end else if (event_close) begin
      drain_busy <= 1'b1;
      drain_count <= 5'(DRAIN_CYCLES - 2);
      rd_start <= 1'b0;
    end else begin
      drain_count <= drain_count - 5'd1;
      rd_start <= drain_busy & (drain_count == 5'd1);
      if (drain_count == 5'd1) begin
        drain_busy <= 1'b0;
      end
    end
  end

  htf_sat_counter #(
    .INCREMENT_WIDTH(1)
  ) u_sync_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .increment   (sync_port & ~gap_done),
    .clear_strobe(sync_error_clear),
    .count       (sync_error_count)
  );

endmodule
