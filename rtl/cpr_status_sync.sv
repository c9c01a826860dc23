module cpr_status_sync (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        core_ready,
  input  logic [15:0] sf_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] stray_count,
  output logic        fab_core_ready,
  output logic [15:0] fab_sf_count,
  output logic [15:0] fab_drop_count,
  output logic [15:0] fab_stray_count
);

  logic request_q;
  logic request_seen;
  logic answer_q;
  logic answer_seen;
  logic take;
  logic arrive;
  logic ready_seen;
  logic snapshot_ready_q;

  logic held_ready_q;
  logic [15:0] held_sf_count_q;
  logic [15:0] held_drop_count_q;
  logic [15:0] held_stray_count_q;
  logic [15:0] fab_sf_count_q;
  logic [15:0] fab_drop_count_q;
  logic [15:0] fab_stray_count_q;

  // core side: take a snapshot on each new request
  cpr_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request_q),
    .q(request_seen)
  );

  assign take = request_seen & ~answer_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      held_ready_q <= core_ready;
      held_sf_count_q <= sf_count;
      held_drop_count_q <= drop_count;
      held_stray_count_q <= stray_count;
    end
  end

  // fabric side: request again as soon as the answer has fallen
  cpr_sync u_answer_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(answer_q),
    .q(answer_seen)
  );

  assign arrive = request_q & answer_seen;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= ~answer_seen;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (arrive) begin
      fab_sf_count_q <= held_sf_count_q;
      fab_drop_count_q <= held_drop_count_q;
      fab_stray_count_q <= held_stray_count_q;
    end
  end

  // ready level
  // core_ready comes from a register of cpr_config_sync and crosses without
  // a local flop, and readiness also waits for a snapshot taken with the core
  // ready, so that counts from before a core reset never show
  cpr_sync u_ready_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(core_ready),
    .q(ready_seen)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      snapshot_ready_q <= 1'b0;
    end else if (arrive) begin
      snapshot_ready_q <= ready_seen & held_ready_q;
    end else begin
      snapshot_ready_q <= ready_seen & snapshot_ready_q;
    end
  end

  assign fab_core_ready = ready_seen & snapshot_ready_q;
  assign fab_sf_count = fab_sf_count_q;
  assign fab_drop_count = fab_drop_count_q;
  assign fab_stray_count = fab_stray_count_q;

endmodule
