`timescale 1ns / 1ps

module cpr_tb;

  import cpr_pkg::*;
  import cpr_model_pkg::*;
  import cpr_stim_pkg::*;

  localparam int SAMPLE_BUS = SAMPLE_W * N;
  localparam int PHASE_BUS = OUT_PHASE_W * N;
  localparam real FABRIC_PERIOD = 2.5;

  // every input changes this long after its clock edge, so that no drive
  // races the design's sampling of it
  localparam real DRIVE_DELAY = 0.1;

  // core cycles from a commit write to the load, at most: 64 fabric cycles
  // of derivation, the request crossing and the load, with margin
  localparam int LOAD_MARGIN = 280;

  localparam int SLOPE_LIMIT = (1 << (SLOPE_W - 1)) - 1;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SPACING = 12'h008;
  localparam logic [11:0] ADDR_FORMAT = 12'h00C;
  localparam logic [11:0] ADDR_NOISE_VAR = 12'h010;
  localparam logic [11:0] ADDR_PN_VAR = 12'h014;
  localparam logic [11:0] ADDR_SF_COUNT = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h020;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef struct {
    logic valid;
    logic sof;
    logic [N-1:0] pilot;
    logic [SAMPLE_BUS-1:0] x_i;
    logic [SAMPLE_BUS-1:0] x_q;
    logic [SAMPLE_BUS-1:0] y_i;
    logic [SAMPLE_BUS-1:0] y_q;
    logic [PHASE_BUS-1:0] x_phase;
    logic [PHASE_BUS-1:0] y_phase;
  } out_word_t;

  typedef struct {
    bit error;
    logic [31:0] data;
    int waits;
    bit shape_ok;
    realtime address_time;
  } ahb_response_t;

  // ports

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [SAMPLE_BUS-1:0] in_x_i = '0;
  logic [SAMPLE_BUS-1:0] in_x_q = '0;
  logic [SAMPLE_BUS-1:0] in_y_i = '0;
  logic [SAMPLE_BUS-1:0] in_y_q = '0;
  wire out_valid;
  wire out_sof;
  wire [N-1:0] out_pilot;
  wire [SAMPLE_BUS-1:0] out_x_i;
  wire [SAMPLE_BUS-1:0] out_x_q;
  wire [SAMPLE_BUS-1:0] out_y_i;
  wire [SAMPLE_BUS-1:0] out_y_q;
  wire [PHASE_BUS-1:0] out_x_phase;
  wire [PHASE_BUS-1:0] out_y_phase;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  // single-slave bus, unless a test holds hready low
  logic hready_force = 1'b0;
  assign ahb_hready = hready_force ? 1'b0 : ahb_hreadyout;

  cpr_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_x_i(in_x_i),
    .in_x_q(in_x_q),
    .in_y_i(in_y_i),
    .in_y_q(in_y_q),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_pilot(out_pilot),
    .out_x_i(out_x_i),
    .out_x_q(out_x_q),
    .out_y_i(out_y_i),
    .out_y_q(out_y_q),
    .out_x_phase(out_x_phase),
    .out_y_phase(out_y_phase),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real core_period = 0.68966;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // the fabric clock starts at an unrelated phase
  initial begin
    #(0.913);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // bench state

  string test_name = "workload";
  int errors = 0;
  int mismatches_printed = 0;
  int mismatch_prints = 12;
  longint mismatch_first = -1;
  longint mismatch_last = -1;
  longint mismatch_cycles = 0;
  int frame_count = 0;

  longint cycle = 0;
  cpr_segment drive_queue[$];
  cpr_segment current_segment;
  int segment_position = 0;
  cpr_frame open_frame;
  cpr_frame expected_frame[longint];
  int expected_index[longint];
  cpr_frame candidate_frames[$];
  longint pending_sof[$];

  int core_reset_left = 0;
  bit core_in_reset = 1'b0;
  bit stream_in_reset = 1'b0;
  longint release_cycle = -1000;
  int core_releases = 0;
  int fabric_releases = 0;
  bit checking = 1'b0;
  longint check_from = 0;
  bit fabric_checking = 1'b0;
  bit ahb_open = 1'b0;

  int expect_sf_count = 0;
  int expect_drop_count = 0;
  int expect_stray_count = 0;

  bit latency_seen = 1'b0;
  longint latency_min = 0;
  longint latency_max = 0;
  longint valid_first = -1;
  longint valid_last = -1;
  longint valid_cycles = 0;

  // fabric-side view
  cfg_t committed;
  int commits = 0;
  int reg_spacing;
  int reg_format;
  int reg_noise_var;
  int reg_pn_var;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t: %0s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE: %0t: %0s", $realtime, message);
  endfunction

  // core engine: resets, stimulus, expectations and framing

  function automatic void drive_random(bit busy);
    for (int j = 0; j < N; j++) begin
      in_x_i[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'($urandom);
      in_x_q[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'($urandom);
      in_y_i[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'($urandom);
      in_y_q[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'($urandom);
    end
    in_valid <= busy ? 1'($urandom) : 1'b0;
    in_sof <= ($urandom_range(3, 0) == 0);
  endfunction

  function automatic void drive_frame_cycle(cpr_superframe model, int index);
    for (int j = 0; j < N; j++) begin
      int n;
      n = index * N + j;
      in_x_i[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'(model.x_i[n]);
      in_x_q[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'(model.x_q[n]);
      in_y_i[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'(model.y_i[n]);
      in_y_q[SAMPLE_W*j +: SAMPLE_W] <= SAMPLE_W'(model.y_q[n]);
    end
    in_valid <= 1'b1;
    in_sof <= index == 0;
  endfunction

  function automatic void close_open_frame();
    if (open_frame == null) return;
    if (!open_frame.killed) begin
      if (open_frame.accepted) expect_sf_count++;
      else expect_drop_count++;
    end
    open_frame = null;
  endfunction

  function automatic void core_reset_begin();
    longint keys[$];
    core_in_reset = 1'b1;
    note($sformatf("rst_core_n low from cycle %0d", cycle));
    // the core acts on its reset CORE_RESET_STAGES cycles after the pin
    foreach (expected_frame[key]) if (key > cycle + CORE_RESET_STAGES) keys.push_back(key);
    foreach (keys[i]) begin
      expected_frame[keys[i]].killed = 1'b1;
      expected_frame.delete(keys[i]);
      expected_index.delete(keys[i]);
    end
    if (open_frame != null) begin
      open_frame.killed = 1'b1;
      open_frame = null;
    end
    if (current_segment != null && current_segment.kind == SEGMENT_FRAME && segment_position > 0) begin
      current_segment.frame.killed = 1'b1;
      current_segment = null;
    end
    while (pending_sof.size() > 0 && pending_sof[pending_sof.size() - 1] + LATENCY > cycle + CORE_RESET_STAGES)
      void'(pending_sof.pop_back());
    expect_sf_count = 0;
    expect_drop_count = 0;
    expect_stray_count = 0;
    if (!checking) begin
      checking = 1'b1;
      check_from = cycle + CORE_RESET_STAGES + 1;
    end
  endfunction

  // one input cycle: what the core must do with it
  function automatic void account(bit valid, bit sof, cpr_frame frame, int index);
    if (cycle - release_cycle < READY_CYCLES) begin
      if (valid && frame != null) frame.killed = 1'b1;
      return;
    end
    if (!valid) begin
      close_open_frame();
      return;
    end
    if (sof) begin
      close_open_frame();
      open_frame = frame;
      frame.sof_cycle = cycle;
      frame.sof_time = $realtime + core_period;
      if (frame.accepted && !frame.killed) pending_sof.push_back(cycle);
    end else if (open_frame == null) begin
      if (frame != null)
        fail($sformatf("bench scenario: frame %0d continues after its in_sof was dropped", frame.id));
      expect_stray_count++;
      return;
    end else if (frame != open_frame) begin
      fail("bench scenario: stray cycles directly after a superframe");
      return;
    end
    if (open_frame.accepted && !open_frame.killed) begin
      expected_frame[cycle + LATENCY] = open_frame;
      expected_index[cycle + LATENCY] = index;
    end
  endfunction

  function automatic void drive_next();
    bit valid;
    bit sof;
    cpr_frame frame;
    int index;
    forever begin
      if (current_segment == null) begin
        if (drive_queue.size() == 0) break;
        current_segment = drive_queue.pop_front();
        segment_position = 0;
      end
      if (current_segment.kind == SEGMENT_WAIT_CORE_RELEASE && core_releases >= current_segment.target) begin
        current_segment = null;
        continue;
      end
      if (current_segment.kind == SEGMENT_WAIT_FABRIC_RELEASE && fabric_releases >= current_segment.target) begin
        current_segment = null;
        continue;
      end
      break;
    end

    valid = 1'b0;
    sof = 1'b0;
    frame = null;
    index = 0;
    if (current_segment == null || current_segment.kind == SEGMENT_WAIT_CORE_RELEASE ||
        current_segment.kind == SEGMENT_WAIT_FABRIC_RELEASE) begin
      drive_random(0);
    end else begin
      case (current_segment.kind)
        SEGMENT_FRAME: begin
          frame = current_segment.frame;
          index = segment_position;
          valid = 1'b1;
          sof = index == 0;
          drive_frame_cycle(frame.candidate[0], index);
        end
        SEGMENT_STRAY: begin
          drive_random(0);
          in_valid <= 1'b1;
          in_sof <= 1'b0;
          valid = 1'b1;
        end
        default: drive_random(0);
      endcase
      segment_position++;
      if (segment_position >= current_segment.cycles) current_segment = null;
    end
    account(valid, sof, frame, index);
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cycle++;
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (!core_in_reset) core_reset_begin();
        rst_core_n <= 1'b0;
        drive_random(1);

        // the superframe in progress may also go on through the reset
        if (stream_in_reset) begin
          in_valid <= 1'b1;
          in_sof <= 1'b0;
        end
      end else begin
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          release_cycle = cycle;
          core_releases++;
          note($sformatf("rst_core_n high from cycle %0d", cycle));
        end
        rst_core_n <= 1'b1;
        drive_next();
      end
    end
  end

  // output checker

  function automatic out_word_t zero_word();
    out_word_t word;
    word.valid = 1'b0;
    word.sof = 1'b0;
    word.pilot = '0;
    word.x_i = '0;
    word.x_q = '0;
    word.y_i = '0;
    word.y_q = '0;
    word.x_phase = '0;
    word.y_phase = '0;
    return word;
  endfunction

  function automatic out_word_t expected_word(cpr_frame frame, int candidate, int index);
    out_word_t word;
    cpr_superframe model;
    model = frame.candidate[candidate];
    word = zero_word();
    word.valid = 1'b1;
    word.sof = index == 0;
    for (int j = 0; j < N; j++) begin
      int n;
      n = index * N + j;
      word.pilot[j] = model.is_pilot(n);
      word.x_i[SAMPLE_W*j +: SAMPLE_W] = SAMPLE_W'(model.x.out_i[n]);
      word.x_q[SAMPLE_W*j +: SAMPLE_W] = SAMPLE_W'(model.x.out_q[n]);
      word.y_i[SAMPLE_W*j +: SAMPLE_W] = SAMPLE_W'(model.y.out_i[n]);
      word.y_q[SAMPLE_W*j +: SAMPLE_W] = SAMPLE_W'(model.y.out_q[n]);
      word.x_phase[OUT_PHASE_W*j +: OUT_PHASE_W] = OUT_PHASE_W'(model.x.out_phase[n]);
      word.y_phase[OUT_PHASE_W*j +: OUT_PHASE_W] = OUT_PHASE_W'(model.y.out_phase[n]);
    end
    return word;
  endfunction

  function automatic out_word_t actual_word();
    out_word_t word;
    word.valid = out_valid;
    word.sof = out_sof;
    word.pilot = out_pilot;
    word.x_i = out_x_i;
    word.x_q = out_x_q;
    word.y_i = out_y_i;
    word.y_q = out_y_q;
    word.x_phase = out_x_phase;
    word.y_phase = out_y_phase;
    return word;
  endfunction

  function automatic int field_value(logic [15:0] value, int width, bit is_signed);
    int result;
    result = int'(value) & ((1 << width) - 1);
    if (is_signed && result >= (1 << (width - 1))) result = result - (1 << width);
    return result;
  endfunction

  function automatic int report_lane(bit print, string where, string field, int lane,
                                     logic [15:0] expected, logic [15:0] actual, int width);
    bit is_signed;
    if (expected === actual) return 0;
    is_signed = width == SAMPLE_W;
    if (print && mismatches_printed < mismatch_prints) begin
      mismatches_printed++;
      $display("MISMATCH cycle %0d %0s lane %0d %0s expected %0d got %0d", cycle, where, lane,
               field, field_value(expected, width, is_signed), field_value(actual, width, is_signed));
    end
    return 1;
  endfunction

  function automatic int compare_words(out_word_t expected, out_word_t actual, bit print,
                                       string where);
    int count;
    count = 0;
    if (expected.valid !== actual.valid || expected.sof !== actual.sof) begin
      count++;
      if (print && mismatches_printed < mismatch_prints) begin
        mismatches_printed++;
        $display("MISMATCH cycle %0d %0s out_valid/out_sof expected %0b/%0b got %0b/%0b", cycle,
                 where, expected.valid, expected.sof, actual.valid, actual.sof);
      end
    end
    for (int j = 0; j < N; j++) begin
      count += report_lane(print, where, "out_pilot", j, 16'(expected.pilot[j]), 16'(actual.pilot[j]), 1);
      count += report_lane(print, where, "out_x_i", j, 16'(expected.x_i[SAMPLE_W*j +: SAMPLE_W]),
                           16'(actual.x_i[SAMPLE_W*j +: SAMPLE_W]), SAMPLE_W);
      count += report_lane(print, where, "out_x_q", j, 16'(expected.x_q[SAMPLE_W*j +: SAMPLE_W]),
                           16'(actual.x_q[SAMPLE_W*j +: SAMPLE_W]), SAMPLE_W);
      count += report_lane(print, where, "out_y_i", j, 16'(expected.y_i[SAMPLE_W*j +: SAMPLE_W]),
                           16'(actual.y_i[SAMPLE_W*j +: SAMPLE_W]), SAMPLE_W);
      count += report_lane(print, where, "out_y_q", j, 16'(expected.y_q[SAMPLE_W*j +: SAMPLE_W]),
                           16'(actual.y_q[SAMPLE_W*j +: SAMPLE_W]), SAMPLE_W);
      count += report_lane(print, where, "out_x_phase", j,
                           16'(expected.x_phase[OUT_PHASE_W*j +: OUT_PHASE_W]),
                           16'(actual.x_phase[OUT_PHASE_W*j +: OUT_PHASE_W]), OUT_PHASE_W);
      count += report_lane(print, where, "out_y_phase", j,
                           16'(expected.y_phase[OUT_PHASE_W*j +: OUT_PHASE_W]),
                           16'(actual.y_phase[OUT_PHASE_W*j +: OUT_PHASE_W]), OUT_PHASE_W);
    end
    return count;
  endfunction

  function automatic void resolve_frame(cpr_frame frame);
    string text;
    frame.resolved = 1'b1;
    frame.choice = -1;
    text = "";
    for (int k = 0; k < frame.candidate.size(); k++) begin
      text = {text, $sformatf(" [%0s: %0d mismatching fields]", frame.label[k], frame.errors[k])};
      if (frame.errors[k] == 0 && frame.choice < 0) frame.choice = k;
    end
    if (frame.choice < 0) fail($sformatf("frame %0d matches no allowed set:%0s", frame.id, text));
    else note($sformatf("frame %0d ran on %0s:%0s", frame.id, frame.label[frame.choice], text));
  endfunction

  function automatic void check_latency();
    longint latency;
    while (pending_sof.size() > 0 && cycle - pending_sof[0] > LATENCY + 64) begin
      fail($sformatf("no out_sof for the in_sof of input cycle %0d", pending_sof[0]));
      void'(pending_sof.pop_front());
    end
    if (pending_sof.size() == 0 || pending_sof[0] > cycle) begin
      fail("out_sof without an accepted in_sof before it");
      return;
    end
    latency = cycle - pending_sof.pop_front();
    if (!latency_seen || latency < latency_min) latency_min = latency;
    if (!latency_seen || latency > latency_max) latency_max = latency;
    latency_seen = 1'b1;
  endfunction

  function automatic void count_mismatch();
    if (mismatch_first < 0) mismatch_first = cycle;
    mismatch_last = cycle;
    mismatch_cycles++;
  endfunction

  // moving average weights of the compared cycles, from the model
  localparam int COUNT_BINS = 6;

  int member_seen [2][N][5][2];
  int count_seen [2][N][COUNT_BINS];
  int cut_count_seen [2][N][COUNT_BINS];
  int border_seen [2][2][4];
  cpr_superframe last_model;
  int last_index = -1;
  longint last_cycle = -1;

  function automatic cpr_pol_result polarization(cpr_superframe model, int pol);
    return pol == 0 ? model.x : model.y;
  endfunction

  function automatic void tally_weights(cpr_superframe model, int index);
    int cycles;
    cycles = model.cycles;
    for (int pol = 0; pol < 2; pol++) begin
      cpr_pol_result result;
      result = polarization(model, pol);
      for (int j = 0; j < N; j++) begin
        int n;
        int count;
        bit cut;
        n = index * N + j;
        count = 0;
        for (int d = -2; d <= 2; d++) begin
          if (n + d >= 0 && n + d < model.symbols) begin
            member_seen[pol][j][d + 2][result.weight[n + d]]++;
            count += result.weight[n + d];
          end
        end
        cut = (index == 0 && j < 2) || (index == cycles - 1 && j >= N - 2);
        if (cut) cut_count_seen[pol][j][count]++;
        else count_seen[pol][j][count]++;
      end
    end

    // weights beside a cut, superframes back to back
    if (index == 0 && last_model != null && last_cycle == cycle - 1 && last_index == last_model.cycles - 1) begin
      for (int pol = 0; pol < 2; pol++) begin
        cpr_pol_result ending;
        cpr_pol_result starting;
        ending = polarization(last_model, pol);
        starting = polarization(model, pol);
        border_seen[pol][0][2 * ending.weight[last_model.symbols - 2] + ending.weight[last_model.symbols - 1]]++;
        border_seen[pol][1][2 * starting.weight[0] + starting.weight[1]]++;
      end
    end
    last_model = model;
    last_index = index;
    last_cycle = cycle;
  endfunction

  // bins that the stimulus must reach
  int bins_missing = 0;

  function automatic void bin_missing(bit print, string text);
    if (print && bins_missing < 16) $display("NOTE weight bin missing: %0s", text);
    bins_missing++;
  endfunction

  function automatic int weight_bins_missing(bit print);
    bins_missing = 0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int j = 0; j < N; j++) begin
        int cut_limit;
        cut_limit = (j == 0 || j == N - 1) ? 3 : (j == 1 || j == N - 2) ? 4 : -1;
        for (int d = 0; d < 5; d++) begin
          for (int w = 0; w < 2; w++) begin
            if (member_seen[pol][j][d][w] == 0)
              bin_missing(print, $sformatf("polarization %0d lane %0d member %0d weight %0d", pol, j, d - 2, w));
          end
        end
        for (int c = 0; c < COUNT_BINS; c++) begin
          if (count_seen[pol][j][c] == 0)
            bin_missing(print, $sformatf("polarization %0d lane %0d cnt %0d", pol, j, c));
          if (c <= cut_limit && cut_count_seen[pol][j][c] == 0)
            bin_missing(print, $sformatf("polarization %0d lane %0d cnt %0d in a cut window", pol, j, c));
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (border_seen[pol][0][pair] == 0)
          bin_missing(print, $sformatf("polarization %0d weights %02b in the last cycle before a first one", pol, pair));
        if (border_seen[pol][1][pair] == 0)
          bin_missing(print, $sformatf("polarization %0d weights %02b in the first cycle after a last one", pol, pair));
      end
    end
    return bins_missing;
  endfunction

  always @(negedge clk_core) begin
    if (checking && cycle >= check_from) begin
      out_word_t actual;
      actual = actual_word();
      if (actual.valid === 1'b1) begin
        if (valid_first < 0) valid_first = cycle;
        valid_last = cycle;
        valid_cycles++;
      end
      if (actual.sof === 1'b1) check_latency();
      if (expected_frame.exists(cycle)) begin
        cpr_frame frame;
        int index;
        string where;
        frame = expected_frame[cycle];
        index = expected_index[cycle];
        expected_frame.delete(cycle);
        expected_index.delete(cycle);
        where = $sformatf("(input cycle %0d, frame %0d cycle %0d)", cycle - LATENCY, frame.id, index);
        if (frame.candidate.size() == 1) begin
          tally_weights(frame.candidate[0], index);
          if (compare_words(expected_word(frame, 0, index), actual, 1, where) != 0) begin
            frame.errors[0]++;
            errors++;
            count_mismatch();
          end
        end else begin
          for (int k = 0; k < frame.candidate.size(); k++)
            frame.errors[k] += compare_words(expected_word(frame, k, index), actual, 0, where);
          if (index == frame.cycles - 1) resolve_frame(frame);
        end
      end else begin
        if (compare_words(zero_word(), actual, 1, "(no accepted cycle)") != 0) begin
          errors++;
          count_mismatch();
        end
      end
    end
  end

  // ahb-lite master

  task automatic fabric_edge();
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size, logic [1:0] trans);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= trans;
    ahb_hwrite <= write;
    ahb_hsize <= size;
  endtask

  // called at the address-phase edge, returns at the edge that ends the data phase
  task automatic ahb_data(bit write, logic [31:0] data, output ahb_response_t response);
    bit seen_error;
    response.error = 1'b0;
    response.data = '0;
    response.waits = 0;
    response.shape_ok = 1'b1;
    response.address_time = $realtime;
    seen_error = 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? data : 32'h0;
    ahb_open = 1'b1;
    forever begin
      @(negedge clk_fabric);
      if (ahb_hreadyout === 1'b1) begin
        response.data = ahb_hrdata;
        response.error = ahb_hresp === 1'b1;
        if (response.error != seen_error) response.shape_ok = 1'b0;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (seen_error) response.shape_ok = 1'b0;
        seen_error = 1'b1;
      end else begin
        if (seen_error) response.shape_ok = 1'b0;
        response.waits++;
      end
      if (response.waits > 16) begin
        fail("AHB data phase does not end");
        break;
      end
      fabric_edge();
    end
    fabric_edge();
    ahb_open = 1'b0;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_SPACING: return "SPACING";
      ADDR_FORMAT: return "FORMAT";
      ADDR_NOISE_VAR: return "NOISE_VAR";
      ADDR_PN_VAR: return "PN_VAR";
      ADDR_SF_COUNT: return "SF_COUNT";
      ADDR_DROP_COUNT: return "DROP_COUNT";
      ADDR_STRAY_COUNT: return "STRAY_COUNT";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // response shape: okay reads have no wait state, okay writes one, an
  // error is two cycles after at most the write's wait state
  function automatic void check_shape(bit write, logic [11:0] address, ahb_response_t response);
    string what;
    what = $sformatf("%0s %0s", write ? "write" : "read", register_name(address));
    if (!response.shape_ok) fail($sformatf("%0s: malformed AHB response", what));
    else if (!response.error && response.waits != (write ? 1 : 0))
      fail($sformatf("%0s: OKAY after %0d wait states", what, response.waits));
    else if (response.error && response.waits > (write ? 1 : 0))
      fail($sformatf("%0s: ERROR after %0d wait states", what, response.waits));
  endfunction

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                            output ahb_response_t response);
    fabric_edge();
    ahb_address(write, address, size, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(write, data, response);
    check_shape(write, address, response);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error, string label = "");
    ahb_response_t response;
    ahb_access(1'b1, address, data, 3'd2, response);
    if (response.error != expect_error)
      fail($sformatf("write %0s <= 0x%0h %0s: %0s, expected %0s", register_name(address), data, label,
                     response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_response_t response;
    ahb_access(1'b0, address, 32'h0, 3'd2, response);
    data = response.data;
    error = response.error;
  endtask

  task automatic ahb_read_check(logic [11:0] address, logic [31:0] expected, string label = "");
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read %0s %0s: ERROR", register_name(address), label));
    else if (data !== expected)
      fail($sformatf("read %0s %0s: 0x%0h, expected 0x%0h", register_name(address), label, data, expected));
  endtask

  task automatic read_status(output bit busy, output bit ready, output realtime address_time);
    ahb_response_t response;
    ahb_access(1'b0, ADDR_STATUS, 32'h0, 3'd2, response);
    if (response.error) fail("read STATUS: ERROR");
    if (response.data[31:2] !== '0) fail($sformatf("STATUS reads 0x%0h", response.data));
    busy = response.data[0];
    ready = response.data[1];
    address_time = response.address_time;
  endtask

  always @(negedge clk_fabric) begin
    if (fabric_checking && !ahb_open && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB port not idle with no data phase open (hreadyout %b hresp %b)",
                     ahb_hreadyout, ahb_hresp));
  end

  // configuration

  function automatic void registers_to_default();
    reg_spacing = DEFAULT_SPACING;
    reg_format = DEFAULT_FORMAT;
    reg_noise_var = DEFAULT_NOISE_VAR;
    reg_pn_var = DEFAULT_PN_VAR;
  endfunction

  task automatic write_set(cfg_t cfg);
    ahb_write(ADDR_SPACING, cfg.spacing, 1'b0);
    ahb_write(ADDR_FORMAT, cfg.format, 1'b0);
    ahb_write(ADDR_NOISE_VAR, cfg.noise_var, 1'b0);
    ahb_write(ADDR_PN_VAR, cfg.pn_var, 1'b0);
    reg_spacing = cfg.spacing;
    reg_format = cfg.format;
    reg_noise_var = cfg.noise_var;
    reg_pn_var = cfg.pn_var;
  endtask

  task automatic commit(output realtime commit_time);
    ahb_response_t response;
    ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, response);
    commit_time = response.address_time;
    if (response.error) fail("commit refused with ERROR");
    committed = make_cfg(reg_spacing, reg_format, reg_noise_var, reg_pn_var);
    commits++;
  endtask

  // polls STATUS until BUSY clears; it must not clear before earliest and
  // must clear by latest
  task automatic wait_busy_clear(realtime earliest, realtime latest, string label);
    bit busy;
    bit ready;
    realtime address_time;
    forever begin
      read_status(busy, ready, address_time);
      if (!busy) begin
        if (address_time < earliest)
          fail($sformatf("%0s: BUSY clear at %0t, before the acknowledge is due at %0t", label,
                         address_time, earliest));
        return;
      end
      if (address_time > latest) begin
        fail($sformatf("%0s: BUSY still set at %0t, due clear by %0t", label, address_time, latest));
        return;
      end
    end
  endtask

  // CORE_READY crosses on its own, after BUSY at times
  task automatic wait_core_ready(realtime latest, string label);
    bit busy;
    bit ready;
    realtime address_time;
    forever begin
      read_status(busy, ready, address_time);
      if (ready) return;
      if (address_time > latest) begin
        fail($sformatf("%0s: CORE_READY still low at %0t, due by %0t", label, address_time, latest));
        return;
      end
    end
  endtask

  // after a core reset: the fetch, at most 22 core cycles, within the
  // 32-cycle window, then the crossing
  task automatic wait_fetch(realtime release_time, string label);
    wait_busy_clear(release_time, release_time + READY_CYCLES * core_period + 16 * FABRIC_PERIOD, label);
    wait_core_ready(release_time + READY_CYCLES * core_period + 16 * FABRIC_PERIOD, label);
    wait_ready_window();
  endtask

  // after a fabric reset: BUSY clear at once, CORE_READY back within one
  // status copy interval
  task automatic check_status_after_fabric_reset(string label);
    bit busy;
    bit ready;
    realtime address_time;
    realtime release_time;
    release_time = $realtime;
    read_status(busy, ready, address_time);
    if (busy) fail($sformatf("%0s: BUSY set after a fabric reset", label));
    if (!ready) wait_core_ready(release_time + 20 * FABRIC_PERIOD, label);
  endtask

  // idle stream: the load follows the commit at once, the acknowledge L later
  task automatic commit_idle(cfg_t cfg, string label);
    realtime commit_time;
    write_set(cfg);
    commit(commit_time);
    wait_busy_clear(commit_time + LATENCY * core_period,
                    commit_time + 80 * FABRIC_PERIOD + (LATENCY + 30) * core_period, label);
  endtask

  // a commit inside frame, early enough that the load surely falls inside it
  task automatic commit_in_frame(cpr_frame frame, string label);
    realtime commit_time;
    wait_frame_started(frame);
    repeat (10) @(posedge clk_core);
    commit(commit_time);
    if (frame.sof_cycle + frame.cycles - cycle < LOAD_MARGIN)
      fail($sformatf("bench scenario: %0s committed %0d cycles before the end of frame %0d", label,
                     frame.sof_cycle + frame.cycles - cycle, frame.id));
  endtask

  // BUSY stays set until L after the switch at next's in_sof, then clears
  task automatic wait_switch_ack(cpr_frame next, string label);
    bit busy;
    bit ready;
    bit started;
    realtime address_time;
    realtime due;
    forever begin
      read_status(busy, ready, address_time);
      started = next.sof_cycle >= 0;
      due = next.sof_time + LATENCY * core_period;
      if (!busy) begin
        if (!started || address_time < due)
          fail($sformatf("%0s: BUSY clear at %0t, before the acknowledge is due (switch at frame %0d)",
                         label, address_time, next.id));
        return;
      end
      if (started && address_time > due + 40 * FABRIC_PERIOD) begin
        fail($sformatf("%0s: BUSY still set at %0t, acknowledge due at %0t", label, address_time, due));
        return;
      end
    end
  endtask

  // stimulus helpers

  function automatic cpr_frame make_frame(cfg_t cfg, int cycles, cpr_channel channel);
    cpr_superframe model;
    cpr_frame frame;
    string label;
    model = new(cfg, cycles);
    if (channel.format != cfg.format) channel.set_format(cfg.format);
    channel.fill(model);
    model.run();
    label = cfg_name(cfg);
    frame = new(frame_count, model, label);
    frame_count++;
    return frame;
  endfunction

  function automatic cpr_frame make_random_frame(cfg_t cfg, int cycles, cpr_channel channel);
    cpr_superframe model;
    cpr_frame frame;
    string label;
    model = new(cfg, cycles);
    channel.fill_random(model);
    model.run();
    label = cfg_name(cfg);
    frame = new(frame_count, model, label);
    frame_count++;
    return frame;
  endfunction

  function automatic void queue_frame(cpr_frame frame);
    cpr_segment segment;
    segment = new(SEGMENT_FRAME, frame.cycles, frame, 0);
    drive_queue.push_back(segment);
    if (frame.candidate.size() > 1) candidate_frames.push_back(frame);
  endfunction

  function automatic void queue_idle(int cycles);
    cpr_segment segment;
    segment = new(SEGMENT_IDLE, cycles, null, 0);
    drive_queue.push_back(segment);
  endfunction

  function automatic void queue_stray(int cycles);
    cpr_segment segment;
    segment = new(SEGMENT_STRAY, cycles, null, 0);
    drive_queue.push_back(segment);
  endfunction

  function automatic void queue_after_core_reset();
    cpr_segment segment;
    segment = new(SEGMENT_WAIT_CORE_RELEASE, 0, null, core_releases + 1);
    drive_queue.push_back(segment);
  endfunction

  function automatic void queue_after_fabric_reset();
    cpr_segment segment;
    segment = new(SEGMENT_WAIT_FABRIC_RELEASE, 0, null, fabric_releases + 1);
    drive_queue.push_back(segment);
  endfunction

  task automatic wait_frame_started(cpr_frame frame);
    while (frame.sof_cycle < 0 && !frame.killed) @(posedge clk_core);
  endtask

  task automatic wait_frame_cycle(cpr_frame frame, int index);
    wait_frame_started(frame);
    while (cycle < frame.sof_cycle + index) @(posedge clk_core);
  endtask

  task automatic wait_drained();
    while (drive_queue.size() > 0 || current_segment != null) @(posedge clk_core);
    repeat (LATENCY + 8) @(posedge clk_core);
  endtask

  // resets

  task automatic wait_ready_window();
    while (core_in_reset || core_reset_left > 0 || cycle - release_cycle < READY_CYCLES)
      @(posedge clk_core);
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    while (core_reset_left > 0 || core_in_reset) @(posedge clk_core);
  endtask

  function automatic void fabric_release();
    note($sformatf("rst_fabric_n rises at core cycle %0d", cycle));
    rst_fabric_n <= 1'b1;
    fabric_releases++;
    registers_to_default();
    committed = default_cfg();
  endfunction

  task automatic fabric_reset(int cycles);
    fabric_edge();
    rst_fabric_n <= 1'b0;
    repeat (cycles) fabric_edge();
    fabric_release();
  endtask

  task automatic check_counter(logic [11:0] address, int expected, string label);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("%0s: %0s read gets ERROR, expected %0d", label, register_name(address), expected));
    else if (data !== 32'(expected & 16'hffff))
      fail($sformatf("%0s: %0s reads %0d, expected %0d", label, register_name(address), data, expected));
  endtask

  // the counters are copied to the fabric side at least every 16 fabric cycles
  task automatic check_counters(string label);
    repeat (24) fabric_edge();
    check_counter(ADDR_SF_COUNT, expect_sf_count, label);
    check_counter(ADDR_DROP_COUNT, expect_drop_count, label);
    check_counter(ADDR_STRAY_COUNT, expect_stray_count, label);
  endtask

  // power-up: both resets, then the fetch of the default set
  task automatic power_up();
    bit busy;
    bit ready;
    realtime address_time;
    registers_to_default();
    committed = default_cfg();
    core_reset_left = 16;
    repeat (6) fabric_edge();
    fabric_checking = 1'b1;
    rst_fabric_n <= 1'b1;
    while (core_in_reset || core_reset_left > 0) @(posedge clk_core);
    repeat (READY_CYCLES) @(posedge clk_core);
    for (int i = 0; i < 40; i++) begin
      read_status(busy, ready, address_time);
      if (ready && !busy) break;
      if (i == 39) fail("power-up: the core never became ready");
    end
  endtask

  // sustained traffic of both formats

  task automatic test_workload();
    cpr_channel channel64;
    cpr_channel channel256;
    cfg_t set64;
    cfg_t set256;
    cpr_frame frames[$];
    channel64 = new(0, 24.0, 2e-6);
    channel256 = new(1, 28.0, 2e-6);
    set64 = make_cfg(99, 0, noise_var_for(0, 24.0), pn_var_for(2e-6));
    set256 = make_cfg(99, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));
    commit_idle(set64, "commit of 64-QAM with the stream idle");

    frames.push_back(make_frame(set64, 240, channel64));
    frames.push_back(make_frame(set64, 400, channel64));
    frames.push_back(make_frame(set256, 300, channel256));
    frames.push_back(make_frame(set256, 280, channel256));
    frames.push_back(make_frame(set256, 220, channel256));
    foreach (frames[i]) queue_frame(frames[i]);
    write_set(set256);
    commit_in_frame(frames[1], "commit of 256-QAM in traffic");
    wait_switch_ack(frames[2], "commit of 256-QAM in traffic");
    wait_drained();
    check_counters("workload");
  endtask

  // one spacing, lengths from the minimum up, the last pilot in every lane

  task automatic test_spacing(int spacing);
    cpr_channel channel;
    cfg_t cfg;
    int lengths[$];
    if (spacing == 49) begin
      cfg = make_cfg(49, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));
      channel = new(1, 28.0, 2e-6);
      lengths = '{13, 43, 60, 13, 97, 120, 44, 13, 150, 12, 80, 25, 31};
    end else begin
      cfg = make_cfg(199, 0, noise_var_for(0, 22.0), pn_var_for(2e-6));
      channel = new(0, 22.0, 2e-6);
      lengths = '{50, 224, 75, 150, 50, 99, 200, 49, 125, 62};
    end
    commit_idle(cfg, $sformatf("commit of P=%0d", spacing));
    foreach (lengths[i]) queue_frame(make_frame(cfg, lengths[i], channel));
    wait_drained();
    check_counters($sformatf("spacing %0d", spacing));
  endtask

  // design review R1: commits of format, noise variance and spacing
  // between back-to-back superframes

  task automatic test_commit_midtraffic();
    cpr_channel channel;
    cfg_t sets[4];
    cpr_frame frames[$];
    channel = new(1, 27.0, 2e-6);
    sets[0] = make_cfg(149, 1, noise_var_for(1, 27.0), pn_var_for(2e-6));
    sets[1] = make_cfg(149, 0, noise_var_for(0, 24.0), pn_var_for(2e-6));
    sets[2] = make_cfg(149, 0, noise_var_for(0, 20.0), pn_var_for(2e-6));
    sets[3] = make_cfg(73, 0, noise_var_for(0, 20.0), pn_var_for(2e-6));

    // design review S3: a commit completes with no traffic at all
    commit_idle(sets[0], "S3, commit with the stream idle");

    frames.push_back(make_frame(sets[0], 400, channel));
    frames.push_back(make_frame(sets[1], 600, channel));
    frames.push_back(make_frame(sets[2], 600, channel));
    frames.push_back(make_frame(sets[3], 300, channel));
    frames.push_back(make_frame(sets[3], 120, channel));
    foreach (frames[i]) queue_frame(frames[i]);

    write_set(sets[1]);
    commit_in_frame(frames[0], "format commit");
    ahb_write(ADDR_CTRL, 32'h1, 1'b1, "while BUSY");
    ahb_write(ADDR_SPACING, 32'd60, 1'b1, "while BUSY");
    ahb_write(ADDR_NOISE_VAR, 32'd999, 1'b1, "while BUSY");
    ahb_read_check(ADDR_SPACING, sets[1].spacing, "after refused writes");
    ahb_read_check(ADDR_NOISE_VAR, sets[1].noise_var, "after refused writes");
    wait_switch_ack(frames[1], "format commit");

    write_set(sets[2]);
    commit_in_frame(frames[1], "noise variance commit");
    wait_switch_ack(frames[2], "noise variance commit");

    write_set(sets[3]);
    commit_in_frame(frames[2], "spacing commit");
    wait_switch_ack(frames[3], "spacing commit");

    wait_drained();
    check_counters("commit_midtraffic");
  endtask

  // the in_sof drop window after a core reset: in_sof at cycles 0 and 31
  // dropped and uncounted, at 32 taken
  task automatic queue_reset_window(cfg_t cfg, cpr_channel channel, output cpr_frame taken);
    queue_after_core_reset();
    queue_frame(make_frame(cfg, 1, channel));
    queue_idle(READY_CYCLES - 2);
    queue_frame(make_frame(cfg, 1, channel));
    taken = make_frame(cfg, 200, channel);
    queue_frame(taken);
  endtask

  // design review R2 and R3: core reset alone, mid-traffic, after an odd
  // and an even number of commits

  task automatic test_core_reset();
    cpr_channel channel;
    cfg_t set_a;
    cfg_t set_b;
    cfg_t set_c;
    cfg_t set_d;
    cpr_frame frames[$];
    cpr_frame taken;
    cpr_frame frame;
    ahb_response_t response;
    realtime commit_time;
    realtime release_time;
    channel = new(1, 28.0, 2e-6);
    set_a = make_cfg(99, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));
    set_b = make_cfg(61, 0, noise_var_for(0, 23.0), pn_var_for(2e-6));
    set_c = make_cfg(177, 0, noise_var_for(0, 25.0), pn_var_for(3e-6));
    set_d = make_cfg(49, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));

    // odd: one commit, then a reset in the second superframe
    commit_idle(set_a, "first commit");
    frames.push_back(make_frame(set_a, 200, channel));
    frames.push_back(make_frame(set_a, 300, channel));
    foreach (frames[i]) queue_frame(frames[i]);
    queue_reset_window(set_a, channel, taken);
    wait_frame_cycle(frames[1], 100);
    core_reset(24);
    ahb_address(1'b0, ADDR_STATUS, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, ADDR_STATUS, response);
    if (response.error || response.data !== 32'h1)
      fail($sformatf("STATUS in the first fabric cycle after a core reset: %0s0x%0h, expected BUSY and not CORE_READY",
                     response.error ? "ERROR " : "", response.data));
    wait_frame_started(taken);
    if (taken.killed || taken.sof_cycle - release_cycle != READY_CYCLES)
      fail("bench scenario: the reset window frame did not start at cycle 32");
    wait_drained();
    check_counters("after the reset with an odd number of commits");

    // even: a second commit, then a reset mid-traffic and a counter read in
    // the first fabric cycle after it
    channel.set_format(0);
    commit_idle(set_b, "second commit");
    frames.delete();
    frames.push_back(make_frame(set_b, 250, channel));
    frames.push_back(make_frame(set_b, 300, channel));
    foreach (frames[i]) queue_frame(frames[i]);
    queue_reset_window(set_b, channel, taken);
    wait_frame_cycle(frames[1], 37);
    core_reset(24);
    ahb_address(1'b0, ADDR_SF_COUNT, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, ADDR_SF_COUNT, response);
    if (!response.error) fail("SF_COUNT read while the core is not ready: OKAY, expected ERROR");
    wait_frame_started(taken);
    if (taken.killed || taken.sof_cycle - release_cycle != READY_CYCLES)
      fail("bench scenario: the reset window frame did not start at cycle 32");
    wait_drained();
    check_counters("after the reset with an even number of commits");

    // design review S3: the fetch completes with the stream idle
    core_reset(24);
    wait_fetch($realtime, "S3, fetch with the stream idle");
    frames.delete();
    frames.push_back(make_frame(set_b, 120, channel));
    queue_frame(frames[0]);
    wait_drained();

    // a core reset during a commit: the commit's set is loaded as the fetch
    write_set(set_c);
    commit(commit_time);
    core_reset(24);
    wait_busy_clear(commit_time, commit_time + 80 * FABRIC_PERIOD + (LATENCY + 60) * core_period,
                    "core reset during a commit");
    wait_core_ready($realtime + 16 * FABRIC_PERIOD, "core reset during a commit");
    wait_ready_window();
    frames.delete();
    frames.push_back(make_frame(set_c, 150, channel));
    frames.push_back(make_frame(set_c, 100, channel));
    foreach (frames[i]) queue_frame(frames[i]);
    wait_drained();
    check_counters("core_reset");

    // resets of the minimum four cycles at P = 49, with the superframe going
    // on through each. The landing moves by a cycle over a pilot period, so
    // that at one landing the pilot path holds three pilots' marks when the
    // core acts on the reset, and none of them may reach the smoother.
    channel.set_format(1);
    commit_idle(set_d, "commit of P=49");
    stream_in_reset = 1'b1;
    for (int landing = 25; landing < 32; landing++) begin
      frame = make_frame(set_d, 50, channel);
      queue_frame(frame);
      queue_reset_window(set_d, channel, taken);
      wait_frame_cycle(frame, landing);
      core_reset(4);
      wait_frame_started(taken);
      if (taken.killed || taken.sof_cycle - release_cycle != READY_CYCLES)
        fail("bench scenario: the reset window frame did not start at cycle 32");
      wait_drained();
    end
    stream_in_reset = 1'b0;
    check_counters("after resets of four cycles");
  endtask

  // design review R2 and R3: fabric reset alone, mid-traffic, after an odd
  // and an even number of commits; every register in the first cycle after

  task automatic test_fabric_reset();
    cpr_channel channel;
    cfg_t set_a;
    cfg_t set_b;
    cpr_frame frames[$];
    cpr_frame after;
    ahb_response_t response;
    logic [11:0] addresses[9];
    logic [31:0] values[9];
    channel = new(1, 28.0, 2e-6);
    set_a = make_cfg(99, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));
    set_b = make_cfg(127, 0, noise_var_for(0, 23.0), pn_var_for(2e-6));

    // odd: one commit; the fabric reset ends just after a superframe and the
    // next in_sof comes in the first core cycle after it
    commit_idle(set_a, "first commit");
    frames.push_back(make_frame(set_a, 300, channel));
    queue_frame(frames[0]);
    queue_after_fabric_reset();
    after = make_frame(set_a, 200, channel);
    queue_frame(after);
    frames.push_back(make_frame(set_a, 420, channel));
    queue_frame(frames[1]);
    channel.set_format(0);
    frames.push_back(make_frame(set_b, 300, channel));
    queue_frame(frames[2]);
    after = make_frame(set_b, 150, channel);
    wait_frame_cycle(frames[0], 288);
    fabric_reset(5);
    ahb_address(1'b0, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, ADDR_SPACING, response);
    if (response.error || response.data !== 32'(DEFAULT_SPACING))
      fail($sformatf("SPACING in the first cycle after a fabric reset: %0s0x%0h",
                     response.error ? "ERROR " : "", response.data));

    // even: a second commit in traffic, then a fabric reset in traffic
    write_set(set_b);
    commit_in_frame(frames[1], "second commit");
    wait_switch_ack(frames[2], "second commit");
    queue_after_fabric_reset();
    queue_frame(after);
    wait_frame_cycle(frames[2], 290);
    fabric_reset(5);
    ahb_address(1'b0, ADDR_FORMAT, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, ADDR_FORMAT, response);
    if (response.error || response.data !== 32'(DEFAULT_FORMAT))
      fail($sformatf("FORMAT in the first cycle after a fabric reset: %0s0x%0h",
                     response.error ? "ERROR " : "", response.data));
    wait_drained();
    check_counters("after fabric resets");

    // the fabric reset returned the committed set to the defaults, so the
    // fetch after a core reset loads them
    core_reset(24);
    wait_fetch($realtime, "fetch after fabric resets");
    queue_frame(make_frame(default_cfg(), 150, channel));
    wait_drained();

    // every register in the first cycle after a fabric reset
    addresses = '{ADDR_CTRL, ADDR_STATUS, ADDR_SPACING, ADDR_FORMAT, ADDR_NOISE_VAR, ADDR_PN_VAR,
                   ADDR_SF_COUNT, ADDR_DROP_COUNT, ADDR_STRAY_COUNT};
    values = '{32'h0, 32'h2, 32'(DEFAULT_SPACING), 32'(DEFAULT_FORMAT), 32'(DEFAULT_NOISE_VAR),
               32'(DEFAULT_PN_VAR), 32'(expect_sf_count), 32'(expect_drop_count), 32'(expect_stray_count)};
    foreach (addresses[i]) begin
      ahb_write(ADDR_SPACING, 32'd150, 1'b0);
      ahb_write(ADDR_FORMAT, 32'd1, 1'b0);
      ahb_write(ADDR_NOISE_VAR, 32'd1000, 1'b0);
      ahb_write(ADDR_PN_VAR, 32'd1234, 1'b0);
      fabric_reset(4);
      ahb_address(1'b0, addresses[i], 3'd2, HTRANS_NONSEQ);
      fabric_edge();
      ahb_data(1'b0, 32'h0, response);
      check_shape(1'b0, addresses[i], response);
      if (addresses[i] == ADDR_STATUS) begin
        if (response.error || response.data[0] !== 1'b0 || response.data[31:2] !== '0)
          fail($sformatf("STATUS in the first cycle after a fabric reset: %0s0x%0h",
                         response.error ? "ERROR " : "", response.data));
        else note($sformatf("STATUS in the first cycle after a fabric reset reads CORE_READY %0b",
                            response.data[1]));
      end else if (addresses[i] == ADDR_SF_COUNT || addresses[i] == ADDR_DROP_COUNT ||
                   addresses[i] == ADDR_STRAY_COUNT) begin
        // the fabric copy of a core counter may still be at its reset value,
        // and CORE_READY may still be crossing
        if (response.error)
          note($sformatf("%0s in the first cycle after a fabric reset: ERROR", register_name(addresses[i])));
        else if (response.data !== values[i] && response.data !== 32'h0)
          fail($sformatf("%0s in the first cycle after a fabric reset: 0x%0h, expected 0 or %0d",
                         register_name(addresses[i]), response.data, values[i]));
        else note($sformatf("%0s in the first cycle after a fabric reset: %0d", register_name(addresses[i]),
                            response.data));
      end else if (response.error || response.data !== values[i]) begin
        fail($sformatf("%0s in the first cycle after a fabric reset: %0s0x%0h, expected 0x%0h",
                       register_name(addresses[i]), response.error ? "ERROR " : "", response.data, values[i]));
      end
    end
    check_status_after_fabric_reset("after the register reads");
    check_counters("fabric_reset");
  endtask

  // one probe of a commit cut by a fabric reset: commit a new set, reset the fabric side
  // delay cycles later, then two superframes that must both run on the
  // whole new set or both on the whole old one
  cfg_t current_set;
  int probe_count = 0;

  task automatic probe_fabric_reset(int delay, cpr_channel channel, ref cpr_frame probes[$],
                                    output bit loaded_new);
    cfg_t new_set;
    cpr_frame pair[2];
    realtime commit_time;
    int format;
    format = probe_count % 2;
    new_set = make_cfg(current_set.spacing == 83 ? 157 : 83, format, noise_var_for(format, 25.0 - probe_count % 5),
                       pn_var_for(1e-6 * (probe_count % 7 + 1)));
    probe_count++;
    write_set(new_set);
    commit(commit_time);
    repeat (delay) fabric_edge();
    fabric_reset(4);
    channel.set_format(new_set.format);
    foreach (pair[k]) begin
      pair[k] = make_frame(new_set, 60, channel);
      pair[k].label[0] = $sformatf("the new set (%0s)", cfg_name(new_set));
      pair[k].add_candidate(current_set, $sformatf("the old set (%0s)", cfg_name(current_set)));
      queue_frame(pair[k]);
      probes.push_back(pair[k]);
    end
    while (!pair[0].resolved && !pair[0].killed) @(posedge clk_core);
    loaded_new = pair[0].choice == 0;
    note($sformatf("commit cut by a fabric reset, fabric reset %0d fabric cycles after the commit: the core %0s", delay,
                   loaded_new ? "loaded the new set" : "kept the old set"));
    if (loaded_new) current_set = new_set;
  endtask

  // design review S1, and a commit cut by a fabric reset

  task automatic test_fabric_commit();
    cpr_channel channel;
    cfg_t set_a;
    cfg_t set_b;
    cpr_frame frames[$];
    cpr_frame probes[$];
    int delays[7];
    int kept;
    int loaded;
    bit loaded_new;
    realtime commit_time;
    channel = new(0, 26.0, 2e-6);
    set_a = make_cfg(99, 1, noise_var_for(1, 28.0), pn_var_for(2e-6));
    set_b = make_cfg(131, 0, noise_var_for(0, 22.0), pn_var_for(2e-6));

    // design review S1: commit A, the core takes it and waits for in_sof; a
    // fabric reset; then commit B, which must follow A and keep BUSY set
    // until it is loaded and acknowledged
    frames.push_back(make_frame(default_cfg(), 450, channel));
    channel.set_format(1);
    frames.push_back(make_frame(set_a, 350, channel));
    channel.set_format(0);
    frames.push_back(make_frame(set_b, 250, channel));
    frames.push_back(make_frame(set_b, 100, channel));
    foreach (frames[i]) queue_frame(frames[i]);
    write_set(set_a);
    commit_in_frame(frames[0], "S1, commit A");
    wait_frame_cycle(frames[0], LOAD_MARGIN + 30);
    fabric_reset(4);
    check_status_after_fabric_reset("S1");
    write_set(set_b);
    commit(commit_time);
    wait_switch_ack(frames[2], "S1, commit B");
    wait_drained();

    // a fabric reset a few fabric cycles after a commit: the
    // core loads the whole new set or nothing. The first delays reach past
    // the longest derivation; a bisection then puts resets on both sides of
    // the load.
    current_set = set_b;
    delays = '{0, 2, 6, 16, 40, 63, 72};
    kept = -1;
    loaded = 1000;
    foreach (delays[i]) begin
      probe_fabric_reset(delays[i], channel, probes, loaded_new);
      if (!loaded_new && delays[i] > kept) kept = delays[i];
      if (loaded_new && delays[i] < loaded) loaded = delays[i];
    end
    if (loaded > 72) fail("commit cut by a fabric reset: a commit 72 fabric cycles before a fabric reset was never loaded");
    while (kept >= 0 && loaded - kept > 1 && loaded < 1000) begin
      int middle;
      middle = (kept + loaded) / 2;
      probe_fabric_reset(middle, channel, probes, loaded_new);
      if (loaded_new) loaded = middle;
      else kept = middle;
    end
    if (kept >= 0) begin
      note($sformatf("commit cut by a fabric reset: the load falls between fabric resets %0d and %0d cycles after the commit",
                     kept, loaded));
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        probe_fabric_reset(kept, channel, probes, loaded_new);
        probe_fabric_reset(loaded, channel, probes, loaded_new);
      end
    end
    wait_drained();
    for (int i = 0; i < probes.size(); i += 2)
      if (probes[i].choice != probes[i + 1].choice)
        fail($sformatf("commit cut by a fabric reset: frames %0d and %0d ran on different sets", probes[i].id, probes[i + 1].id));

    // the handshake still works afterwards
    channel.set_format(1);
    commit_idle(set_a, "commit after the fabric resets");
    queue_frame(make_frame(set_a, 120, channel));
    wait_drained();
  endtask

  // design review R5: minimum and too-short superframes back to back

  task automatic test_short_frames();
    cpr_channel channel;
    cfg_t cfg;
    channel = new(0, 26.0, 2e-6);

    // P = 99: minimum 25 cycles; 62 cycles put the last pilot in lane 7
    cfg = default_cfg();
    queue_frame(make_frame(cfg, 25, channel));
    queue_frame(make_frame(cfg, 24, channel));
    queue_frame(make_frame(cfg, 25, channel));
    for (int i = 0; i < 5; i++) queue_frame(make_frame(cfg, 1, channel));
    queue_frame(make_frame(cfg, 25, channel));
    queue_frame(make_frame(cfg, 62, channel));
    queue_frame(make_frame(cfg, 25, channel));
    queue_idle(3);
    queue_stray(4);
    queue_idle(1);
    queue_frame(make_frame(cfg, 30, channel));
    queue_idle(2);
    queue_stray(1);
    queue_idle(1);
    for (int i = 0; i < 100; i++) queue_frame(make_frame(cfg, 1, channel));
    queue_frame(make_frame(cfg, 62, channel));
    queue_frame(make_frame(cfg, 40, channel));
    queue_frame(make_frame(cfg, 7, channel));
    queue_frame(make_frame(cfg, 25, channel));
    wait_drained();
    check_counters("P=99");

    // P = 49: minimum 13 cycles; 43 cycles put the last pilot in lane 7
    cfg = make_cfg(49, 0, noise_var_for(0, 26.0), pn_var_for(2e-6));
    commit_idle(cfg, "commit of P=49");
    queue_frame(make_frame(cfg, 13, channel));
    queue_frame(make_frame(cfg, 12, channel));
    queue_frame(make_frame(cfg, 13, channel));
    queue_frame(make_frame(cfg, 43, channel));
    queue_frame(make_frame(cfg, 13, channel));
    for (int i = 0; i < 3; i++) queue_frame(make_frame(cfg, 1, channel));
    queue_frame(make_frame(cfg, 43, channel));
    queue_idle(1);
    queue_stray(2);
    queue_idle(1);
    queue_frame(make_frame(cfg, 20, channel));
    wait_drained();
    check_counters("P=49");

    // weights 0 and 1 at every window position, every cnt, every pair
    // beside a cut
    channel.inner_share = 0.5;
    void'($value$plusargs("inner_share=%f", channel.inner_share));
    for (int i = 0; i < 200; i++) queue_frame(make_frame(cfg, 13 + i % 4, channel));
    wait_drained();
    check_counters("P=49, weights");
    if (weight_bins_missing(0) > 0)
      fail($sformatf("%0d weight bins not reached", weight_bins_missing(1)));
  endtask

  // phase wraps, fast drift, clipping and extreme samples, on the defaults;
  // then the limits of the slope and of the derived constants

  task automatic test_drift();
    cpr_channel channel;
    cfg_t cfg;
    cpr_superframe model;
    cpr_frame frame;
    string label;
    int blocks;
    int saturated;
    cfg = default_cfg();
    channel = new(0, 26.0, 2e-6);
    channel.frequency = 0.005;
    queue_frame(make_frame(cfg, 120, channel));
    channel.frequency = -0.02;
    queue_frame(make_frame(cfg, 120, channel));
    channel.frequency = 0.03;
    channel.drift = 1e-5;
    queue_frame(make_frame(cfg, 120, channel));
    channel.frequency = 0.031;
    channel.drift = 0.0;
    queue_frame(make_frame(cfg, 100, channel));
    channel.frequency = -0.031;
    channel.drift = 2e-5;
    queue_frame(make_frame(cfg, 100, channel));
    channel.frequency = 0.001;
    channel.drift = 0.0;
    channel.noiseless = 1'b1;
    channel.gain = 2.4;
    queue_frame(make_frame(cfg, 100, channel));

    // full-scale samples on every pilot and on some data
    model = new(cfg, 100);
    channel.fill_random(model);
    for (int n = 0; n < model.symbols; n++) begin
      if (n % cfg.spacing == 0 || n % 7 == 3) begin
        int pattern;
        pattern = (n / 7) % 4;
        model.x_i[n] = pattern[0] ? 511 : -512;
        model.x_q[n] = pattern[1] ? 511 : -512;
        model.y_i[n] = pattern[1] ? -512 : 511;
        model.y_q[n] = pattern[0] ? 511 : -512;
      end
    end
    model.run();
    label = cfg_name(cfg);
    frame = new(frame_count, model, label);
    frame_count++;
    queue_frame(frame);
    wait_drained();

    // P = 49 at an offset where every block's slope saturates at 2^23 - 1,
    // one below a multiple of 2^16, so that slope * off of the first 32
    // symbols of each block falls just short of a whole phase step. The
    // least NOISE_VAR puts EGAIN, SOFT_GAIN and E at their limits too.
    cfg = make_cfg(49, 0, 1, pn_var_for(2e-6));
    commit_idle(cfg, "commit of P=49 and NOISE_VAR=1");
    channel = new(0, 26.0, 2e-6);
    channel.frequency = 0.045;
    blocks = 0;
    saturated = 0;
    for (int i = 0; i < 4; i++) begin
      frame = make_frame(cfg, 250, channel);
      model = frame.candidate[0];
      blocks += model.x.block_slope.size() + model.y.block_slope.size();
      foreach (model.x.block_slope[k]) saturated += model.x.block_slope[k] == SLOPE_LIMIT;
      foreach (model.y.block_slope[k]) saturated += model.y.block_slope[k] == SLOPE_LIMIT;
      queue_frame(frame);
    end
    note($sformatf("%0d of %0d blocks with the slope at its positive limit", saturated, blocks));
    if (saturated * 10 < blocks * 9)
      fail($sformatf("bench scenario: only %0d of %0d blocks at the slope limit", saturated, blocks));
    wait_drained();

    // PN_VAR of 0 gives EGAIN 0, so every pilot takes the floor E = 1
    cfg = make_cfg(99, 0, noise_var_for(0, 26.0), 0);
    commit_idle(cfg, "commit of PN_VAR=0");
    channel.frequency = 0.002;
    queue_frame(make_frame(cfg, 100, channel));
    wait_drained();
  endtask

  // every register, every error case, wait states, idle and busy transfers

  task automatic test_ahb();
    ahb_response_t response;
    logic [11:0] bad_addresses[$];
    logic [11:0] writable[4];
    realtime commit_time;
    cpr_channel channel;
    channel = new(0, 26.0, 2e-6);

    // reset values
    ahb_read_check(ADDR_CTRL, 32'h0, "reset value");
    ahb_read_check(ADDR_STATUS, 32'h2, "reset value");
    ahb_read_check(ADDR_SPACING, 32'd99, "reset value");
    ahb_read_check(ADDR_FORMAT, 32'd0, "reset value");
    ahb_read_check(ADDR_NOISE_VAR, 32'd256, "reset value");
    ahb_read_check(ADDR_PN_VAR, 32'd42950, "reset value");
    ahb_read_check(ADDR_SF_COUNT, 32'd0, "reset value");
    ahb_read_check(ADDR_DROP_COUNT, 32'd0, "reset value");
    ahb_read_check(ADDR_STRAY_COUNT, 32'd0, "reset value");

    // read back, bits not listed ignored
    ahb_write(ADDR_SPACING, 32'd49, 1'b0);
    ahb_read_check(ADDR_SPACING, 32'd49);
    ahb_write(ADDR_SPACING, 32'd199, 1'b0);
    ahb_read_check(ADDR_SPACING, 32'd199);
    ahb_write(ADDR_SPACING, 32'hFFFF_FFA7, 1'b0);
    ahb_read_check(ADDR_SPACING, 32'd167, "upper bits written");
    ahb_write(ADDR_FORMAT, 32'd1, 1'b0);
    ahb_read_check(ADDR_FORMAT, 32'd1);
    ahb_write(ADDR_FORMAT, 32'hFFFF_FFFE, 1'b0);
    ahb_read_check(ADDR_FORMAT, 32'd0, "upper bits written");
    ahb_write(ADDR_NOISE_VAR, 32'd1, 1'b0);
    ahb_read_check(ADDR_NOISE_VAR, 32'd1);
    ahb_write(ADDR_NOISE_VAR, 32'hABCD_FFFF, 1'b0);
    ahb_read_check(ADDR_NOISE_VAR, 32'd65535, "upper bits written");
    ahb_write(ADDR_PN_VAR, 32'd0, 1'b0);
    ahb_read_check(ADDR_PN_VAR, 32'd0);
    ahb_write(ADDR_PN_VAR, 32'h1234_5678, 1'b0);
    ahb_read_check(ADDR_PN_VAR, 32'h5678, "upper bits written");
    ahb_write(ADDR_CTRL, 32'h0, 1'b0, "COMMIT low");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "COMMIT low");
    ahb_read_check(ADDR_STATUS, 32'h2, "after CTRL writes without COMMIT");

    // bad values
    ahb_write(ADDR_SPACING, 32'd48, 1'b1, "below range");
    ahb_write(ADDR_SPACING, 32'd200, 1'b1, "above range");
    ahb_write(ADDR_SPACING, 32'd0, 1'b1, "zero");
    ahb_write(ADDR_SPACING, 32'd255, 1'b1, "above range");
    ahb_write(ADDR_SPACING, 32'h0000_0130, 1'b1, "48 with upper bits");
    ahb_read_check(ADDR_SPACING, 32'd167, "after refused writes");
    ahb_write(ADDR_NOISE_VAR, 32'd0, 1'b1, "zero");
    ahb_write(ADDR_NOISE_VAR, 32'hFFFF_0000, 1'b1, "zero with upper bits");
    ahb_read_check(ADDR_NOISE_VAR, 32'd65535, "after refused writes");

    // bad addresses and sizes, read and write
    bad_addresses = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h009, 12'h00A, 12'h00B, 12'h001};
    foreach (bad_addresses[i]) begin
      ahb_access(1'b1, bad_addresses[i], 32'd60, 3'd2, response);
      if (!response.error) fail($sformatf("write to %0s: OKAY", register_name(bad_addresses[i])));
      ahb_access(1'b0, bad_addresses[i], 32'h0, 3'd2, response);
      if (!response.error) fail($sformatf("read of %0s: OKAY", register_name(bad_addresses[i])));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, ADDR_SPACING, 32'd60, 3'(size), response);
      if (!response.error) fail($sformatf("write of size %0d: OKAY", size));
      ahb_access(1'b0, ADDR_SPACING, 32'h0, 3'(size), response);
      if (!response.error) fail($sformatf("read of size %0d: OKAY", size));
    end
    ahb_read_check(ADDR_SPACING, 32'd167, "after refused writes");
    ahb_read_check(ADDR_FORMAT, 32'd0, "after refused writes");

    // read-only registers
    ahb_write(ADDR_STATUS, 32'h3, 1'b1, "read-only");
    ahb_write(ADDR_SF_COUNT, 32'h5, 1'b1, "read-only");
    ahb_write(ADDR_DROP_COUNT, 32'h5, 1'b1, "read-only");
    ahb_write(ADDR_STRAY_COUNT, 32'h5, 1'b1, "read-only");
    ahb_read_check(ADDR_SF_COUNT, 32'd0, "after a refused write");

    // idle and busy transfers, a deselected slave, hready low
    for (int trans = 0; trans < 2; trans++) begin
      fabric_edge();
      ahb_address(1'b1, ADDR_SPACING, 3'd2, 2'(trans));
      fabric_edge();
      ahb_data(1'b1, 32'd60, response);
      if (response.error || response.waits != 0)
        fail($sformatf("%0s transfer: not OKAY without wait state", trans ? "BUSY" : "IDLE"));
    end
    fabric_edge();
    ahb_address(1'b1, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    ahb_hsel <= 1'b0;
    fabric_edge();
    ahb_data(1'b1, 32'd60, response);
    if (response.error || response.waits != 0) fail("unselected transfer: not OKAY without wait state");
    fabric_edge();
    hready_force = 1'b1;
    ahb_address(1'b1, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b1, 32'd60, response);
    hready_force = 1'b0;
    if (response.error || response.waits != 0) fail("transfer with hready low: not OKAY without wait state");
    ahb_read_check(ADDR_SPACING, 32'd167, "after idle, busy, unselected and held transfers");

    // a sequential transfer is taken like a non-sequential one
    fabric_edge();
    ahb_address(1'b1, ADDR_SPACING, 3'd2, HTRANS_SEQ);
    fabric_edge();
    ahb_data(1'b1, 32'd88, response);
    check_shape(1'b1, ADDR_SPACING, response);
    ahb_read_check(ADDR_SPACING, 32'd88, "after a SEQ write");

    // pipelined: two reads back to back, then a read offered during a
    // write's wait state, which must wait for hready
    fabric_edge();
    ahb_address(1'b0, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_address(1'b0, ADDR_NOISE_VAR, 3'd2, HTRANS_NONSEQ);
    ahb_open = 1'b1;
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd88)
      fail("pipelined reads: first read wrong");
    fabric_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd65535)
      fail("pipelined reads: second read wrong");
    fabric_edge();
    ahb_address(1'b1, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_hwdata <= 32'd77;
    ahb_address(1'b0, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) fail("pipelined write: no wait state");
    fabric_edge();
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("pipelined write: no OKAY after the wait state");
    fabric_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd77)
      fail($sformatf("pipelined read after a write: 0x%0h, expected 77", ahb_hrdata));
    fabric_edge();
    ahb_open = 1'b0;

    // writes while BUSY; reads go on
    write_set(make_cfg(57, 1, 300, 5000));
    commit(commit_time);
    writable = '{ADDR_SPACING, ADDR_FORMAT, ADDR_NOISE_VAR, ADDR_PN_VAR};
    foreach (writable[i]) ahb_write(writable[i], 32'd100, 1'b1, "while BUSY");
    ahb_write(ADDR_CTRL, 32'h1, 1'b1, "while BUSY");
    ahb_read_check(ADDR_SPACING, 32'd57, "while BUSY");
    ahb_read_check(ADDR_FORMAT, 32'd1, "while BUSY");
    ahb_read_check(ADDR_NOISE_VAR, 32'd300, "while BUSY");
    ahb_read_check(ADDR_PN_VAR, 32'd5000, "while BUSY");
    wait_busy_clear(commit_time + LATENCY * core_period,
                    commit_time + 80 * FABRIC_PERIOD + (LATENCY + 30) * core_period, "commit");
    queue_frame(make_frame(committed, 20, channel));
    queue_idle(2);
    queue_stray(3);
    queue_idle(1);
    channel.set_format(1);
    queue_frame(make_frame(committed, 30, channel));
    wait_drained();
    check_counters("ahb");

    // counters while the core is in reset
    core_reset_left = 120;
    repeat (6) fabric_edge();
    ahb_access(1'b0, ADDR_STATUS, 32'h0, 3'd2, response);
    if (response.error || response.data[1] !== 1'b0) fail("STATUS with the core in reset: CORE_READY set");
    ahb_access(1'b0, ADDR_SF_COUNT, 32'h0, 3'd2, response);
    if (!response.error) fail("SF_COUNT read with the core in reset: OKAY");
    ahb_access(1'b0, ADDR_DROP_COUNT, 32'h0, 3'd2, response);
    if (!response.error) fail("DROP_COUNT read with the core in reset: OKAY");
    ahb_access(1'b0, ADDR_STRAY_COUNT, 32'h0, 3'd2, response);
    if (!response.error) fail("STRAY_COUNT read with the core in reset: OKAY");
    if (core_reset_left == 0) fail("bench scenario: the core reset ended before the reads");
    while (core_reset_left > 0 || core_in_reset) @(posedge clk_core);
    wait_fetch($realtime, "fetch");
    check_counters("after a core reset");

    // design review S4: a write whose address phase is in the last cycle of a
    // fabric reset and its data phase in the first cycle after
    ahb_write(ADDR_SPACING, 32'd150, 1'b0);
    fabric_edge();
    rst_fabric_n <= 1'b0;
    repeat (3) fabric_edge();
    ahb_address(1'b1, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    fabric_release();
    ahb_data(1'b1, 32'd123, response);
    check_shape(1'b1, ADDR_SPACING, response);
    if (!response.error) fail("S4: write addressed in the last reset cycle got OKAY");
    ahb_read_check(ADDR_SPACING, 32'(DEFAULT_SPACING), "S4");

    // a read addressed in the middle of a fabric reset
    fabric_edge();
    rst_fabric_n <= 1'b0;
    ahb_address(1'b0, ADDR_SPACING, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, ADDR_SPACING, response);
    if (!response.error) fail("read addressed during a fabric reset got OKAY");
    repeat (2) fabric_edge();
    fabric_release();

    // a write whose wait state meets a fabric reset
    ahb_write(ADDR_NOISE_VAR, 32'd700, 1'b0);
    fabric_edge();
    ahb_address(1'b1, ADDR_FORMAT, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    rst_fabric_n <= 1'b0;
    ahb_data(1'b1, 32'd1, response);
    check_shape(1'b1, ADDR_FORMAT, response);
    if (!response.error) fail("write with a fabric reset in its wait state got OKAY");
    repeat (3) fabric_edge();
    fabric_release();
    ahb_read_check(ADDR_FORMAT, 32'(DEFAULT_FORMAT), "after a write cut by a fabric reset");
    ahb_read_check(ADDR_NOISE_VAR, 32'(DEFAULT_NOISE_VAR), "after a write cut by a fabric reset");

    // an error response that meets a fabric reset
    fabric_edge();
    ahb_address(1'b0, 12'h040, 3'd2, HTRANS_NONSEQ);
    fabric_edge();
    rst_fabric_n <= 1'b0;
    ahb_data(1'b0, 32'h0, response);
    check_shape(1'b0, 12'h040, response);
    if (!response.error) fail("error response cut by a fabric reset ended OKAY");
    repeat (3) fabric_edge();
    fabric_release();
    check_status_after_fabric_reset("after fabric resets in transfers");
  endtask

  // watchdog

  longint watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %0s still running after %0d core cycles", test_name, cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // main

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatches=%d", mismatch_prints));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 10);
    $display("test %0s seed %0d core period %0.5f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "spacing49": test_spacing(49);
      "spacing199": test_spacing(199);
      "commit_midtraffic": test_commit_midtraffic();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "fabric_commit": test_fabric_commit();
      "short_frames": test_short_frames();
      "drift": test_drift();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    wait_drained();

    // everything expected has been seen
    if (expected_frame.size() != 0) fail($sformatf("%0d expected output cycles never checked", expected_frame.size()));
    foreach (pending_sof[i]) fail($sformatf("no out_sof for the in_sof of input cycle %0d", pending_sof[i]));
    foreach (candidate_frames[i])
      if (!candidate_frames[i].resolved && !candidate_frames[i].killed)
        fail($sformatf("frame %0d never left the design", candidate_frames[i].id));

    if (latency_seen) begin
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      else if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles, the specification's is %0d", latency_max, LATENCY));
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      fail("no accepted superframe left the design, latency not measured");
    end
    if (test_name == "workload") begin
      if (valid_first < 0) fail("no valid output, throughput not measured");
      else $display("FIGURE symbols_per_cycle %0.3f", real'(valid_cycles * N) / real'(valid_last - valid_first + 1));
    end
    $display("NOTE weight bins missing: %0d", weight_bins_missing(1));
    if (mismatch_cycles > 0)
      $display("%0d output cycles mismatch, from cycle %0d to %0d", mismatch_cycles, mismatch_first, mismatch_last);
    $display("%0s: %0d core cycles, %0d superframes, %0d errors", test_name, cycle, frame_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
