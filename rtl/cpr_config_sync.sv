module cpr_config_sync
  import cpr_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             cfg_req,
  input  logic [CFG_W-1:0] cfg_set,
  output logic             cfg_ack,
  output logic             cfg_fetch,
  input  logic             sf_open,
  input  logic             sf_start,
  output logic             core_ready,
  output logic             newest_bank,
  output logic [CFG_W-1:0] bank0,
  output logic [CFG_W-1:0] bank1
);

  localparam int SETTLE_W = $clog2(LATENCY);
  localparam int WARM_W = $clog2(READY_CYCLES - CORE_RESET_STAGES + 1);

  logic request;
  logic fetch_q;
  logic ack_q;
  logic pending_q;
  logic settling_q;
  logic cancel_q;
  logic newest_q;
  logic ready_q;
  logic [SETTLE_W-1:0] settle_count_q;
  logic [WARM_W-1:0] warm_count_q;
  logic [CFG_W-1:0] bank0_q;
  logic [CFG_W-1:0] bank1_q;

  logic idle;
  logic take;
  logic fetch_load;
  logic switch_now;
  logic settle_end;
  logic warm;

  cpr_sync u_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(cfg_req),
    .q(request)
  );

  assign idle = ~(fetch_q | pending_q | settling_q | ack_q);
  assign take = idle & request;
  assign fetch_load = fetch_q & request;
  assign switch_now = pending_q & (sf_start | ~sf_open);
  assign settle_end = settling_q & (settle_count_q == SETTLE_W'(LATENCY - 1));

  // handshake
  // a request that falls before the acknowledge is remembered in cancel_q,
  // and the switch then completes without an acknowledge, so that a request
  // seen high afterwards is always a new one
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fetch_q <= 1'b1;
      ack_q <= 1'b0;
      pending_q <= 1'b0;
      settling_q <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      fetch_q <= fetch_q & ~request;
      ack_q <= fetch_load | (settle_end & ~cancel_q & request) | (ack_q & request);
      pending_q <= take | (pending_q & ~switch_now);
      settling_q <= switch_now | (settling_q & ~settle_end);
      cancel_q <= (pending_q | settling_q) & (cancel_q | ~request);
    end
  end

  // cycles since the switch
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      settle_count_q <= '0;
    end else if (switch_now) begin
      settle_count_q <= SETTLE_W'(1);
    end else if (settling_q) begin
      settle_count_q <= settle_count_q + SETTLE_W'(1);
    end
  end

  // banks
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      newest_q <= 1'b0;
      bank0_q <= DEFAULT_CFG;
      bank1_q <= DEFAULT_CFG;
    end else begin
      if (fetch_load) begin
        newest_q <= 1'b0;
      end else if (take) begin
        newest_q <= ~newest_q;
      end
      if (fetch_load | (take & newest_q)) begin
        bank0_q <= cfg_set;
      end
      if (take & ~newest_q) begin
        bank1_q <= cfg_set;
      end
    end
  end

  // ready after the warm-up and the fetch
  // core_ready rises one cycle after READY_CYCLES because the input stage
  // qualifies in_sof behind its input register, so the in_sof of port cycle
  // READY_CYCLES is the first one taken, and the count starts when the
  // reset, registered twice on its way here, releases this unit
  assign warm = (warm_count_q == WARM_W'(READY_CYCLES - CORE_RESET_STAGES));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      warm_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (!warm) begin
        warm_count_q <= warm_count_q + WARM_W'(1);
      end
      ready_q <= warm & ~(fetch_q & ~request);
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_fetch = fetch_q;
  assign core_ready = ready_q;
  assign newest_bank = newest_q;
  assign bank0 = bank0_q;
  assign bank1 = bank1_q;

endmodule
