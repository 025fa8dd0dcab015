// Fabric stream registers on clk_fab and their capture and launch in the core domain.
module hxe_fab_if (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         core_rst,
  input  logic         fab_rst_c,
  input  logic         fab_rst_f,
  input  logic         core_rst_f,
  input  logic         scan_en,

  input  logic         fab_in_valid,
  input  logic         fab_in_type,
  input  logic         fab_in_sop,
  input  logic         fab_in_last,
  input  logic [6:0]   fab_in_tag,
  input  logic [511:0] fab_in_data,
  output logic         fab_in_ready,

  output logic         fab_out_valid,
  output logic         fab_out_type,
  output logic [6:0]   fab_out_tag,
  output logic         fab_out_last,
  output logic [63:0]  fab_out_data,
  input  logic         fab_out_ready,

  output logic         beat_sop,
  output logic         beat_last,
  output logic [6:0]   beat_tag,
  output logic [511:0] beat_data,
  output logic         return_valid,
  output logic         config_valid,
  input  logic [2:0]   return_count,
  input  logic         drain,

  input  logic         request_valid,
  input  logic [6:0]   request_tag,
  input  logic [31:0]  request_address,
  output logic         request_ready,
  output logic         request_taken,
  output logic [6:0]   request_taken_tag,

  input  logic         status_valid,
  input  logic         status_last,
  input  logic [63:0]  status_data,
  output logic         status_ready,
  output logic         status_taken
);

  // FABRIC DOMAIN

  logic fab_side_rst;
  logic fab_phase;

  assign fab_side_rst = fab_rst_f || core_rst_f;

  // Phase toggle, read by the core to find the clk_fab edges
  always_ff @(posedge clk_fab) begin
    if (core_rst_f) begin
      fab_phase <= 1'b0;
    end else begin
      fab_phase <= !fab_phase;
    end
  end

  // Inbound register
  logic         in_take;
  logic         in_valid;
  logic         in_type;
  logic         in_sop;
  logic         in_last;
  logic [6:0]   in_tag;
  logic [511:0] in_data;
  logic         in_clock;

  assign in_take = fab_in_valid && fab_in_ready;

  always_ff @(posedge clk_fab) begin
    if (fab_side_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_take;
    end
  end

  hxe_clock_gate u_in_gate (
    .clk       (clk_fab),
    .enable    (in_take),
    .scan_en   (scan_en),
    .gated_clk (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_type <= fab_in_type;
    in_sop <= fab_in_sop;
    in_last <= fab_in_last;
    in_tag <= fab_in_tag;
    in_data <= fab_in_data;
  end

  // Inbound ready
  // A ready set at one fab edge admits a return at the next. The skid queue
  // must hold that return and every earlier one still on its way into it.
  // Pops are not counted.
  logic [3:0] returns_held;
  logic       room_for_one;
  logic       room_for_two;
  logic       return_taken;

  assign returns_held = {1'b0, return_count} + {3'd0, return_valid};
  assign room_for_one = (returns_held <= 4'd3);
  assign room_for_two = (returns_held <= 4'd2);
  assign return_taken = in_take && !fab_in_type;

  always_ff @(posedge clk_fab) begin
    if (fab_side_rst) begin
      fab_in_ready <= 1'b0;
    end else begin
      fab_in_ready <= !core_rst && !fab_rst_c && (drain || (return_taken ? room_for_two : room_for_one));
    end
  end

  // Outbound register
  logic offer_valid;
  logic offer_type;
  logic [6:0] offer_tag;
  logic offer_last;
  logic [63:0] offer_data;
  logic out_take;
  logic offer_taken;
  logic out_clock;

  logic out_rst;
  logic status_done;
  logic request_done;
  logic [6:0] request_done_tag;

  // Every reset that clears the valid also closes the data gate, so the data
  // never moves while the valid is held low.
  assign out_rst = fab_side_rst || core_rst || fab_rst_c;
  assign out_take = offer_valid && (!fab_out_valid || fab_out_ready) && !out_rst;

  always_ff @(posedge clk_fab) begin
    if (out_rst) begin
      fab_out_valid <= 1'b0;
      offer_taken <= 1'b0;
      status_done <= 1'b0;
      request_done <= 1'b0;
    end else begin
      fab_out_valid <= out_take || (fab_out_valid && !fab_out_ready);
      offer_taken <= out_take;
      status_done <= fab_out_valid && fab_out_ready && fab_out_type && fab_out_last;
      request_done <= fab_out_valid && fab_out_ready && !fab_out_type;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_out_valid && fab_out_ready && !fab_out_type) begin
      request_done_tag <= fab_out_tag;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_side_rst) begin
      fab_out_type <= 1'b0;
      fab_out_tag <= 7'd0;
      fab_out_last <= 1'b0;
    end else if (out_take) begin
      fab_out_type <= offer_type;
      fab_out_tag <= offer_tag;
      fab_out_last <= offer_last;
    end
  end

  hxe_clock_gate u_out_gate (
    .clk       (clk_fab),
    .enable    (out_take),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    fab_out_data <= offer_data;
  end

  // CORE DOMAIN

  // Phase detection
  // phase_sample differs from phase_delayed exactly in the core cycles whose
  // closing edge is also a clk_fab edge. Fabric registers are captured at the
  // other edges, one core period after they change, and the offer to the
  // fabric changes only there, one core period before the fabric samples it.
  logic phase_sample;
  logic phase_delayed;
  logic fab_edge_next;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      phase_sample <= 1'b0;
      phase_delayed <= 1'b0;
    end else begin
      phase_sample <= fab_phase;
      phase_delayed <= phase_sample;
    end
  end

  assign fab_edge_next = phase_sample ^ phase_delayed;

  // Capture inbound beat
  logic capture;
  logic capture_clock;

  assign capture = !fab_edge_next && in_valid;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      return_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      return_valid <= capture && !in_type;
      config_valid <= capture && in_type;
    end
  end

  hxe_clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    beat_sop <= in_sop;
    beat_last <= in_last;
    beat_tag <= in_tag;
    beat_data <= in_data;
  end

  // Outbound offer
  logic offer_open;
  logic offer_load;
  logic offer_clock;

  assign offer_open = !fab_edge_next && (!offer_valid || offer_taken);
  assign status_ready = offer_open && status_valid;
  assign request_ready = offer_open && !status_valid;
  assign offer_load = status_ready || (request_ready && request_valid);

  always_ff @(posedge clk_core) begin
    if (core_rst || fab_rst_c) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
    end else if (offer_open) begin
      offer_valid <= 1'b0;
    end
  end

  hxe_clock_gate u_offer_gate (
    .clk       (clk_core),
    .enable    (offer_load),
    .scan_en   (scan_en),
    .gated_clk (offer_clock)
  );

  // Status beats win, which keeps a started status packet whole
  always_ff @(posedge offer_clock) begin
    if (status_valid) begin
      offer_type <= 1'b1;
      offer_tag <= 7'd0;
      offer_last <= status_last;
      offer_data <= status_data;
    end else begin
      offer_type <= 1'b0;
      offer_tag <= request_tag;
      offer_last <= 1'b1;
      offer_data <= {32'd0, request_address};
    end
  end

  // Status take report
  // A take at clk_fab edge E is held for three core cycles, until a rst_fab_n
  // that fell before E has reached fab_rst_c even through a late first stage,
  // and is dropped if it has. The fabric's port resets with rst_fab_n and may
  // have lost the beat, so hxe_cfg then sends the packet again.
  logic [2:0] status_held;

  always_ff @(posedge clk_core) begin
    if (core_rst || fab_rst_c) begin
      status_held <= 3'b000;
    end else begin
      status_held <= {status_held[1:0], !fab_edge_next && status_done};
    end
  end

  assign status_taken = status_held[2];

  // Read request take report
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= !fab_edge_next && request_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!fab_edge_next && request_done) begin
      request_taken_tag <= request_done_tag;
    end
  end

  // PHASE CHECK
  // Once the toggle runs, clk_fab edges fall on every second clk_core edge
  assert property (@(posedge clk_core) disable iff (core_rst) !(fab_edge_next && $past(fab_edge_next)));
  assert property (@(posedge clk_core) disable iff (core_rst) !(!fab_edge_next && !$past(fab_edge_next) && $past(fab_edge_next, 2)));

endmodule
