module cpr_ahb_slave
  import cpr_pkg::*;
(
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,
  input  logic             scan_en,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             cfg_req,
  output logic [CFG_W-1:0] cfg_set,
  input  logic             cfg_ack,
  input  logic             cfg_fetch,
  input  logic             fab_core_ready,
  input  logic [15:0]      fab_sf_count,
  input  logic [15:0]      fab_drop_count,
  input  logic [15:0]      fab_stray_count
);

  // word index of each register
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] SPACING = 4'd2;
  localparam logic [3:0] FORMAT = 4'd3;
  localparam logic [3:0] NOISE_VAR = 4'd4;
  localparam logic [3:0] PN_VAR = 4'd5;
  localparam logic [3:0] SF_COUNT = 4'd6;
  localparam logic [3:0] DROP_COUNT = 4'd7;
  localparam logic [3:0] STRAY_COUNT = 4'd8;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [7:0] SPACING_MIN = 8'd49;
  localparam logic [7:0] SPACING_MAX = 8'd199;

  typedef enum logic [2:0] {
    IDLE,
    CALC,
    COMMIT_WAIT,
    FETCH_WAIT,
    REQUEST,
    RELEASE
  } commit_state_t;

  commit_state_t state_q;
  logic busy;
  logic ack_seen;
  logic fetch_seen;

  logic take;
  logic [3:0] index;
  logic mapped;
  logic read_only;
  logic counter;
  logic access_error;
  logic write_start;
  logic read_start;
  logic write_wait_q;
  logic [3:0] write_index_q;
  logic value_bad;
  logic write_ok;
  logic error_start;
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  logic bank_clk;
  logic [SPACING_W-1:0] spacing_q;
  logic format_q;
  logic [15:0] noise_var_q;
  logic [15:0] pn_var_q;

  logic commit_write;
  logic fetch_start;
  logic calc_done;
  logic [EGAIN_W-1:0] egain;
  logic [SOFT_GAIN_W-1:0] soft_gain;
  logic [INV_P_W-1:0] inv_p;
  logic copy;
  logic req_q;
  logic [1:0] reset_history_q;
  logic [CFG_W-1:0] cfg_set_q;

  assign busy = (state_q != IDLE);

  // address phase
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == '0) & (ahb_haddr[1:0] == '0) & (index <= STRAY_COUNT) & (ahb_hsize == SIZE_WORD);
  assign read_only = (index == STATUS) | (index >= SF_COUNT);
  assign counter = (index >= SF_COUNT);
  assign access_error = ~mapped
                      | (ahb_hwrite & read_only)
                      | (ahb_hwrite & busy)
                      | (~ahb_hwrite & counter & ~fab_core_ready);

  assign write_start = take & ahb_hwrite & ~access_error & rst_fabric_n;
  assign read_start = take & ~ahb_hwrite & ~access_error & rst_fabric_n;

  // write data phase
  assign value_bad = ((write_index_q == SPACING) & ((ahb_hwdata[7:0] < SPACING_MIN) | (ahb_hwdata[7:0] > SPACING_MAX)))
                   | ((write_index_q == NOISE_VAR) & (ahb_hwdata[15:0] == '0));
  assign write_ok = write_wait_q & ~value_bad;

  // responses
  // the address phase detector and the two response registers have no reset,
  // so that they answer transfers with ERROR while rst_fabric_n is low, and
  // an idle bus flushes them to OKAY within three cycles
  assign error_start = (take & (access_error | ~rst_fabric_n))
                     | (write_wait_q & (value_bad | ~rst_fabric_n));

  always_ff @(posedge clk_fabric) begin
    write_wait_q <= write_start;
    hreadyout_q <= ~(error_start | write_start);
    hresp_q <= error_start | (hresp_q & ~hreadyout_q);
  end

  always_ff @(posedge clk_fabric) begin
    if (write_start) begin
      write_index_q <= index;
    end
  end

  always_comb begin
    case (index)
      STATUS:      read_value = {30'd0, fab_core_ready, busy};
      SPACING:     read_value = {24'd0, spacing_q};
      FORMAT:      read_value = {31'd0, format_q};
      NOISE_VAR:   read_value = {16'd0, noise_var_q};
      PN_VAR:      read_value = {16'd0, pn_var_q};
      SF_COUNT:    read_value = {16'd0, fab_sf_count};
      DROP_COUNT:  read_value = {16'd0, fab_drop_count};
      STRAY_COUNT: read_value = {16'd0, fab_stray_count};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    rdata_q <= read_start ? read_value : '0;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = rdata_q;

  // register bank
  cpr_clock_gate u_bank_gate (
    .clk(clk_fabric),
    .enable(write_wait_q),
    .rst_n(rst_fabric_n),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_fabric_n) begin
      spacing_q <= DEFAULT_SPACING;
      format_q <= DEFAULT_FORMAT;
      noise_var_q <= DEFAULT_NOISE_VAR;
      pn_var_q <= DEFAULT_PN_VAR;
    end else if (write_ok) begin
      case (write_index_q)
        SPACING:   spacing_q <= ahb_hwdata[SPACING_W-1:0];
        FORMAT:    format_q <= ahb_hwdata[0];
        NOISE_VAR: noise_var_q <= ahb_hwdata[15:0];
        PN_VAR:    pn_var_q <= ahb_hwdata[15:0];
        default:   ;
      endcase
    end
  end

  // commit and fetch
  cpr_sync u_ack_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(cfg_ack),
    .q(ack_seen)
  );

  cpr_sync u_fetch_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(cfg_fetch),
    .q(fetch_seen)
  );

  assign commit_write = write_ok & (write_index_q == CTRL) & ahb_hwdata[0];

  // a fetch waits while a write is in its address or wait phase, so that a
  // commit accepted as not busy is never lost to it
  assign fetch_start = fetch_seen & ~write_wait_q & ~(take & ahb_hwrite);

  cpr_config_calc u_calc (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .start(commit_write),
    .spacing(spacing_q),
    .format(format_q),
    .noise_var(noise_var_q),
    .pn_var(pn_var_q),
    .done(calc_done),
    .egain(egain),
    .soft_gain(soft_gain),
    .inv_p(inv_p)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (commit_write) begin
            state_q <= CALC;
          end else if (fetch_start) begin
            state_q <= FETCH_WAIT;
          end
        end
        CALC: begin
          if (calc_done) begin
            state_q <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT, FETCH_WAIT: begin
          if (!ack_seen) begin
            state_q <= REQUEST;
            req_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state_q <= RELEASE;
            req_q <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // committed set, held for two cycles after the reset is seen because the
  // core may still be taking it behind its synchronizer
  assign copy = rst_fabric_n & (state_q == COMMIT_WAIT) & ~ack_seen;

  always_ff @(posedge clk_fabric) begin
    reset_history_q <= {reset_history_q[0], rst_fabric_n};
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n && !reset_history_q[1]) begin
      cfg_set_q <= DEFAULT_CFG;
    end else if (copy) begin
      cfg_set_q <= {inv_p, soft_gain, egain, format_q, spacing_q};
    end
  end

  // the request leaves straight from its register, since it crosses into the
  // core domain; the reset clears it at the first edge
  assign cfg_req = req_q;
  assign cfg_set = cfg_set_q;

endmodule
