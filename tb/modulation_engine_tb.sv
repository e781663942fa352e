`timescale 1ns/1ps

module modulation_engine_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_SDM = 16384;
  localparam int MAX_EXTRA = 4096;
  localparam int MAX_QUEUE = 512;
  localparam int MAX_CANDIDATES = 32768;
  localparam int MAX_FLAG_WORDS = 8192;

  // register map
  localparam logic [12:0] TABLE0 = 13'h0000;
  localparam logic [12:0] TABLE1 = 13'h0400;
  localparam logic [12:0] CAPTURE_ERROR = 13'h0800;
  localparam logic [12:0] CAPTURE_STIMULUS = 13'h0C00;
  localparam logic [12:0] ID = 13'h1000;
  localparam logic [12:0] CONTROL = 13'h1004;
  localparam logic [12:0] STATUS = 13'h1008;
  localparam logic [12:0] FREQUENCY = 13'h100C;
  localparam logic [12:0] PHASE = 13'h1010;
  localparam logic [12:0] DEVIATION = 13'h1014;
  localparam logic [12:0] AM_DEPTH = 13'h1018;
  localparam logic [12:0] AM_CARRIER = 13'h101C;
  localparam logic [12:0] OUTPUT_SHIFT = 13'h1020;
  localparam logic [12:0] DELAY = 13'h1024;
  localparam logic [12:0] CAL_LATENCY = 13'h1028;
  localparam logic [12:0] CAL_STEP = 13'h102C;
  localparam logic [12:0] CAPTURE_CONTROL = 13'h1030;
  localparam logic [12:0] CAPTURE_COUNT = 13'h1034;
  localparam logic [12:0] CONFIG = 13'h1038;
  localparam logic [12:0] XOVER_COEFF = 13'h1040;
  localparam logic [12:0] TAP = 13'h1080;

  localparam logic [31:0] ID_VALUE = 32'h4D4F4431;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] PM_MODE = 32'h2;
  localparam logic [31:0] CAL_ENABLE = 32'h4;
  localparam logic [31:0] TABLE_SELECT = 32'h8;
  localparam logic [31:0] SOURCE_BUSY = 32'h1;
  localparam logic [31:0] DELAY_FILLED = 32'h2;
  localparam logic [31:0] CAPTURE_BUSY = 32'h4;
  localparam logic [31:0] UPDATE_PENDING = 32'h8;
  localparam logic [31:0] DEVIATION_SATURATED = 32'h10;
  localparam logic [31:0] EQUALIZER_SATURATED = 32'h20;
  localparam logic [31:0] SATURATION_FLAGS = 32'h30;
  localparam logic [31:0] CLEAR_SATURATION = 32'h10;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // word order of NAME.params.hex, as written by tests/generate_vectors.py
  localparam int P_DDS_COUNT = 0;
  localparam int P_SDM_COUNT = 1;
  localparam int P_SETUP_COUNT = 2;
  localparam int P_TABLE0 = 3;
  localparam int P_TABLE1 = 4;
  localparam int P_CONTROL = 5;
  localparam int P_CAL_MODE = 6;
  localparam int P_CAL_FIRST = 7;
  localparam int P_CAL_COUNT = 8;
  localparam int P_CAL_LATENCY = 9;
  localparam int P_DDS_TAIL = 10;
  localparam int P_SDM_TAIL = 11;
  localparam int P_EXTRA_COUNT = 12;
  localparam int P_DL_COUNT = 13;
  localparam int P_AUX_COUNT = 14;
  localparam int P_CANDIDATE_DDS_COUNT = 15;
  localparam int P_CANDIDATE_SDM_COUNT = 16;
  localparam int P_FLAG_HORIZON = 17;
  localparam int P_DEVIATION_RUNS = 18;
  localparam int P_EQUALIZER_RUNS = 19;
  localparam int P_EQUALIZER_PEAK = 20;

  localparam int CAL_NONE = 0;
  localparam int CAL_FILE = 1;
  localparam int CAL_CLOSED = 2;

  localparam int TAIL_NONE = 0;
  localparam int TAIL_HOLD = 1;

  localparam real FABRIC_PERIOD = 20.0;

  // clocks and resets
  real core_period = 7.142;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // a stretched low phase moves the core clock against the fabric clock
  real core_stretch = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
      if (!core_clk && core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // calibration port
  logic [15:0] cal_error = '0;
  logic cal_valid = 1'b0;

  // AHB master, held in reset by fabric_rst_out_n
  logic master_select = 1'b0;
  logic [12:0] master_address = '0;
  logic [1:0] master_trans = IDLE;
  logic master_write = 1'b0;
  logic [2:0] master_size = WORD;
  logic [2:0] master_burst = 3'b000;
  logic [31:0] master_wdata = '0;

  // set while the master's outputs lag its reset past the next fabric edge
  bit master_reset_late = 1'b0;

  logic ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic fabric_rst_out_n;

  assign ahb_hsel = (fabric_rst_out_n | master_reset_late) & master_select;
  assign ahb_haddr = master_address;
  assign ahb_htrans = (fabric_rst_out_n | master_reset_late) ? master_trans : IDLE;
  assign ahb_hwrite = master_write;
  assign ahb_hsize = master_size;
  assign ahb_hburst = master_burst;
  assign ahb_hprot = 4'b0011;
  assign ahb_hwdata = master_wdata;
  assign ahb_hready = ahb_hreadyout;

  logic [31:0] dds_offset;
  logic [15:0] dds_amplitude;
  logic dds_valid;
  logic [23:0] sdm_offset;
  logic sdm_valid;
  logic [7:0] scan_out;

  modulation_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cal_error(cal_error),
    .cal_valid(cal_valid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'h00),
    .dds_offset(dds_offset),
    .dds_amplitude(dds_amplitude),
    .dds_valid(dds_valid),
    .sdm_offset(sdm_offset),
    .sdm_valid(sdm_valid),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .fabric_rst_out_n(fabric_rst_out_n),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "";
  bit failed = 1'b0;
  int notes = 0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("note: %s", message);
    notes++;
  endfunction

  // vector files
  int equalizer_taps = 0;
  int reference = 0;
  string vector_directory = "";
  string scenario = "";

  logic [31:0] params [0:31];
  logic [31:0] setup_words [0:255];
  logic [31:0] table_words [0:255];
  logic [47:0] expected_dds [0:MAX_BEATS-1];
  logic [23:0] expected_sdm [0:MAX_SDM-1];
  logic [31:0] cal_words [0:MAX_BEATS-1];
  logic [31:0] extra_words [0:MAX_EXTRA-1];
  logic [31:0] dl_words [0:MAX_BEATS-1];
  logic [31:0] aux_words [0:MAX_BEATS-1];
  logic [47:0] candidate_dds [0:MAX_CANDIDATES-1];
  logic [23:0] candidate_sdm [0:MAX_CANDIDATES-1];
  logic [31:0] flag_words [0:MAX_FLAG_WORDS-1];
  logic [31:0] loaded_table [0:1] = '{32'd0, 32'd0};

  function automatic string vector_path(input string name, input string suffix);
    return $sformatf("%s/%s.%s.hex", vector_directory, name, suffix);
  endfunction

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("vector file %s is missing, run tests/generate_vectors.py", path));
    $fclose(handle);
  endfunction

  function automatic void check_count(input string what, input int count, input int limit);
    if (count < 0 || count > limit)
      fail($sformatf("%s of %s holds %0d words, the bench takes %0d", what, scenario, count, limit));
  endfunction

  task automatic load_scenario(input string name);
    scenario = name;
    require_file(vector_path(name, "params"));
    $readmemh(vector_path(name, "params"), params);
    check_count("setup", 2 * params[P_SETUP_COUNT], 256);
    check_count("dds", params[P_DDS_COUNT], MAX_BEATS);
    check_count("sdm", params[P_SDM_COUNT], MAX_SDM);
    check_count("cal", params[P_CAL_COUNT], MAX_BEATS);
    check_count("extra", params[P_EXTRA_COUNT], MAX_EXTRA);
    check_count("dl", params[P_DL_COUNT], MAX_BEATS);
    check_count("aux", params[P_AUX_COUNT], MAX_BEATS);
    check_count("candidate_dds", params[P_CANDIDATE_DDS_COUNT], MAX_CANDIDATES);
    check_count("candidate_sdm", params[P_CANDIDATE_SDM_COUNT], MAX_CANDIDATES);
    check_count("flags", 2 * (params[P_DEVIATION_RUNS] + params[P_EQUALIZER_RUNS]), MAX_FLAG_WORDS);
    require_file(vector_path(name, "setup"));
    $readmemh(vector_path(name, "setup"), setup_words, 0, 2 * params[P_SETUP_COUNT] - 1);
    require_file(vector_path(name, "dds"));
    $readmemh(vector_path(name, "dds"), expected_dds, 0, params[P_DDS_COUNT] - 1);
    if (params[P_SDM_COUNT] > 0) begin
      require_file(vector_path(name, "sdm"));
      $readmemh(vector_path(name, "sdm"), expected_sdm, 0, params[P_SDM_COUNT] - 1);
    end
    if (params[P_CAL_COUNT] > 0) begin
      require_file(vector_path(name, "cal"));
      $readmemh(vector_path(name, "cal"), cal_words, 0, params[P_CAL_COUNT] - 1);
    end
    if (params[P_EXTRA_COUNT] > 0) begin
      require_file(vector_path(name, "extra"));
      $readmemh(vector_path(name, "extra"), extra_words, 0, params[P_EXTRA_COUNT] - 1);
    end
    if (params[P_DL_COUNT] > 0) begin
      require_file(vector_path(name, "dl"));
      $readmemh(vector_path(name, "dl"), dl_words, 0, params[P_DL_COUNT] - 1);
    end
    if (params[P_AUX_COUNT] > 0) begin
      require_file(vector_path(name, "aux"));
      $readmemh(vector_path(name, "aux"), aux_words, 0, params[P_AUX_COUNT] - 1);
    end
    if (params[P_CANDIDATE_DDS_COUNT] > 0) begin
      require_file(vector_path(name, "candidate_dds"));
      $readmemh(vector_path(name, "candidate_dds"), candidate_dds, 0, params[P_CANDIDATE_DDS_COUNT] - 1);
    end
    if (params[P_CANDIDATE_SDM_COUNT] > 0) begin
      require_file(vector_path(name, "candidate_sdm"));
      $readmemh(vector_path(name, "candidate_sdm"), candidate_sdm, 0, params[P_CANDIDATE_SDM_COUNT] - 1);
    end
    flag_horizon = params[P_FLAG_HORIZON];
    taps_unmodeled = 1'b0;
    deviation_runs = params[P_DEVIATION_RUNS];
    equalizer_runs = params[P_EQUALIZER_RUNS];
    if (deviation_runs + equalizer_runs > 0) begin
      require_file(vector_path(name, "flags"));
      $readmemh(vector_path(name, "flags"), flag_words, 0, 2 * (deviation_runs + equalizer_runs) - 1);
    end
  endtask

  // saturation flags of the model
  // A clear is known only to lie between two beats, so each flag keeps the earliest and latest beat from
  // which clamps may count, and a read is decided only when every clear point and read cycle agree.
  int flag_horizon = 0;
  int deviation_runs = 0;
  int equalizer_runs = 0;
  int deviation_from [0:1] = '{0, 0};
  int equalizer_from [0:1] = '{0, 0};
  bit clear_at_stop = 1'b0;
  bit clear_pending = 1'b0;
  int flag_reads = 0;
  int flag_clears = 0;

  // Set once the taps leave the model's course. The model's equalizer flag then holds only while no
  // coefficients at all could make the equalizer clamp.
  bit taps_unmodeled = 1'b0;

  function automatic bit clamp_between(input bit equalizer, input int first, input int last);
    int base;
    int count;
    base = equalizer ? 2 * deviation_runs : 0;
    count = equalizer ? equalizer_runs : deviation_runs;
    if (first >= last)
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (int'(flag_words[base + 2 * i]) < last && int'(flag_words[base + 2 * i + 1]) > first)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_flags(input int applied, input int latest);
    logic [31:0] flags;
    flags = '0;
    if (clamp_between(1'b0, deviation_from[latest], applied))
      flags |= DEVIATION_SATURATED;
    if (clamp_between(1'b1, equalizer_from[latest], applied))
      flags |= EQUALIZER_SATURATED;
    return flags;
  endfunction

  // beats counted at the port trail the flags by up to two cycles, unless the engine has been seen stopped
  bit engine_quiet = 1'b1;

  function automatic int beats_ahead();
    return engine_quiet ? 0 : 3;
  endfunction

  function automatic logic [31:0] decided_flags(input int first_beat, input int last_beat, input string what);
    logic [31:0] low;
    logic [31:0] high;
    if (last_beat > flag_horizon)
      fail($sformatf("%s at beat %0d lies past the %0d beats that %s gives flags for", what, last_beat,
                     flag_horizon, scenario == "" ? "no scenario" : scenario));
    if (taps_unmodeled && params[P_EQUALIZER_PEAK] > 131071)
      fail($sformatf("%s after TAP writes that the model does not follow, and coefficients could make %s clamp",
                     what, scenario));
    low = model_flags(first_beat, 1);
    high = model_flags(last_beat + beats_ahead(), 0);
    if (low !== high)
      fail($sformatf("%s between beats %0d and %0d: the model's flags change from %08h to %08h, so the read cannot be decided",
                     what, first_beat, last_beat, low, high));
    return low;
  endfunction

  function automatic void flags_reset();
    deviation_from = '{0, 0};
    equalizer_from = '{0, 0};
    clear_pending = 1'b0;
  endfunction

  function automatic void flags_cleared(input int first_beat, input int last_beat);
    deviation_from[0] = first_beat;
    deviation_from[1] = last_beat + beats_ahead();
    equalizer_from = deviation_from;
    flag_clears++;
  endfunction

  // the clear of a write that also clears RUN meets the delivery of sample N - 7 and the equalizer advance
  // of sample N - 8
  function automatic void flags_cleared_at_stop(input int issued);
    if (!clear_pending)
      fail("no clear was written before the stop");
    deviation_from = '{issued - 7, issued - 7};
    equalizer_from = '{issued - 8, issued - 8};
    clear_pending = 1'b0;
    flag_clears++;
  endfunction

  // stream checker
  int beats = 0;
  int sdm_samples = 0;
  longint core_cycle = 0;
  logic [47:0] observed_dds [0:MAX_BEATS-1];
  logic [23:0] observed_sdm [0:MAX_SDM-1];
  logic [47:0] held_dds = '0;
  logic [23:0] held_sdm = '0;
  bit checker_armed = 1'b0;
  bit check_dds = 1'b0;
  bit check_sdm = 1'b0;
  bit require_continuous = 1'b0;
  int dds_origin = 0;
  int dds_start = 0;
  int dds_end = 0;
  int dds_tail = TAIL_NONE;
  int dds_from = 0;
  int sdm_origin = 0;
  int sdm_start = 0;
  int sdm_end = 0;
  int sdm_tail = TAIL_NONE;
  int dds_compared = 0;
  int sdm_compared = 0;
  int skip_low [0:3] = '{0, 0, 0, 0};
  int skip_high [0:3] = '{0, 0, 0, 0};
  int sdm_skip_low [0:3] = '{0, 0, 0, 0};
  int sdm_skip_high [0:3] = '{0, 0, 0, 0};

  function automatic int expected_index(input int position, input int origin, input int first, input int last,
                                        input int tail);
    int index;
    index = position - origin + first;
    if (position < origin || index < first)
      return -1;
    if (index < last)
      return index;
    if (tail == TAIL_NONE || last <= first)
      return -1;
    if (tail == TAIL_HOLD)
      return last - 1;
    return last - tail + (index - last) % tail;
  endfunction

  function automatic bit skipped(input int position, input bit sdm);
    for (int i = 0; i < 4; i++) begin
      if (!sdm && position >= skip_low[i] && position < skip_high[i])
        return 1'b1;
      if (sdm && position >= sdm_skip_low[i] && position < sdm_skip_high[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string beat_text(input logic [47:0] value);
    return $sformatf("offset %08h amplitude %04h", value[47:16], value[15:0]);
  endfunction

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  realtime core_reset_fall = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    flags_reset();
    engine_quiet = 1'b1;
  end

  always @(negedge core_clk) begin
    int index;
    if (checker_armed) begin
      if (!core_rst_n) begin
        if ($realtime > core_reset_fall + 0.01 &&
            (dds_valid || sdm_valid || dds_offset != '0 || dds_amplitude != '0 || sdm_offset != '0))
          fail("output ports not zero with valid low during a core reset");
        beats = 0;
        sdm_samples = 0;
        held_dds = '0;
        held_sdm = '0;
      end else begin
        if (dds_valid) begin
          if (beats < MAX_BEATS)
            observed_dds[beats] = {dds_offset, dds_amplitude};
          if (check_dds && beats >= dds_from && !skipped(beats, 1'b0)) begin
            index = expected_index(beats, dds_origin, dds_start, dds_end, dds_tail);
            if (index >= 0) begin
              if ({dds_offset, dds_amplitude} !== expected_dds[index])
                fail($sformatf("%s beat %0d: %s, expected %s", scenario, beats,
                               beat_text({dds_offset, dds_amplitude}), beat_text(expected_dds[index])));
              dds_compared++;
            end
          end
          beats++;
        end else begin
          if ({dds_offset, dds_amplitude} != held_dds)
            fail($sformatf("DDS port changed to %s without dds_valid after beat %0d",
                           beat_text({dds_offset, dds_amplitude}), beats - 1));
          if (require_continuous)
            fail($sformatf("dds_valid low after beat %0d in a continuous run", beats - 1));
        end
        held_dds = {dds_offset, dds_amplitude};

        if (sdm_valid) begin
          if (!dds_valid || beats - 1 != 4 * sdm_samples + 8)
            fail($sformatf("sigma-delta sample %0d arrived with beat %0d, expected with beat %0d",
                           sdm_samples, dds_valid ? beats - 1 : -1, 4 * sdm_samples + 8));
          if (sdm_samples < MAX_SDM)
            observed_sdm[sdm_samples] = sdm_offset;
          if (check_sdm && !skipped(sdm_samples, 1'b1)) begin
            index = expected_index(sdm_samples, sdm_origin, sdm_start, sdm_end, sdm_tail);
            if (index >= 0) begin
              if (sdm_offset !== expected_sdm[index])
                fail($sformatf("%s sigma-delta sample %0d: %06h, expected %06h", scenario, sdm_samples,
                               sdm_offset, expected_sdm[index]));
              sdm_compared++;
            end
          end
          sdm_samples++;
        end else if (sdm_offset != held_sdm) begin
          fail($sformatf("sdm_offset changed to %06h without sdm_valid", sdm_offset));
        end
        held_sdm = sdm_offset;
      end
      drive_calibration();
    end
  end

  // fabric-side reset behaviour
  int fabric_release_edges = 0;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      fabric_release_edges <= 0;
    else if (fabric_release_edges < 8)
      fabric_release_edges <= fabric_release_edges + 1;

  always @(negedge fabric_clk) begin
    if (checker_armed && !fabric_rst_out_n && (!ahb_hreadyout || ahb_hresp))
      fail("ahb_hreadyout low or ahb_hresp high while the bridge is in reset");
    if (checker_armed && fabric_release_edges >= 3 && !fabric_rst_out_n)
      fail("fabric_rst_out_n low three fabric edges after fabric_rst_n was released");
  end

  // calibration driver
  int cal_mode = CAL_NONE;
  int cal_first = 0;
  int cal_count = 0;
  int cal_latency = 0;
  bit cal_noise = 1'b0;
  bit cal_flood = 1'b0;
  int due_beat [0:63];
  logic [15:0] driven_error [0:MAX_BEATS-1];
  bit driven [0:MAX_BEATS-1];

  function automatic logic signed [15:0] closed_loop_error(input int beat);
    longint difference;
    longint quotient;
    longint remainder;
    difference = longint'($signed(cal_words[beat - cal_first])) - longint'($signed(observed_dds[beat][47:16]));
    quotient = difference >>> 2;
    remainder = difference - (quotient <<< 2);
    if (remainder > 2 || (remainder == 2 && quotient[0]))
      quotient++;
    if (quotient > 32767)
      quotient = 32767;
    if (quotient < -32768)
      quotient = -32768;
    return 16'(quotient);
  endfunction

  function automatic void clear_calibration();
    for (int i = 0; i < 64; i++)
      due_beat[i] = -1;
  endfunction

  function automatic void drive_calibration();
    int beat;
    int slot;
    logic [31:0] word;
    beat = -1;
    if (!core_rst_n) begin
      clear_calibration();
    end else if (cal_latency == 0) begin
      if (dds_valid)
        beat = beats;
    end else begin
      if (dds_valid)
        due_beat[int'((core_cycle + cal_latency) % 64)] = beats - 1;
      slot = int'((core_cycle + 1) % 64);
      beat = due_beat[slot];
      due_beat[slot] = -1;
    end

    cal_valid = 1'b0;
    cal_error = 16'($urandom);
    if (cal_mode != CAL_NONE && beat >= cal_first && beat < cal_first + cal_count && beat < MAX_BEATS) begin
      if (cal_mode == CAL_FILE) begin
        word = cal_words[beat - cal_first];
        cal_valid = word[16];
        if (word[16])
          cal_error = word[15:0];
      end else begin
        cal_valid = 1'b1;
        cal_error = closed_loop_error(beat);
      end
      if (cal_valid) begin
        driven_error[beat] = cal_error;
        driven[beat] = 1'b1;
      end
    end
    if (!cal_valid && cal_noise)
      cal_valid = 1'($urandom);
    if (cal_flood)
      cal_valid = 1'b1;
  endfunction

  // AHB master
  logic queue_write [0:MAX_QUEUE-1];
  logic [12:0] queue_address [0:MAX_QUEUE-1];
  logic [31:0] queue_data [0:MAX_QUEUE-1];
  logic [2:0] queue_size [0:MAX_QUEUE-1];
  logic [1:0] queue_trans [0:MAX_QUEUE-1];
  logic [31:0] result_data [0:MAX_QUEUE-1];
  int result_response [0:MAX_QUEUE-1];
  realtime result_time [0:MAX_QUEUE-1];
  int issue_beat [0:MAX_QUEUE-1];
  logic [31:0] status_flags [0:MAX_QUEUE-1];
  int queue_length = 0;
  bit pipelined = 1'b1;
  logic [1:0] gap_trans = IDLE;
  int addresses_issued = 0;
  realtime address_time = 0.0;

  function automatic void queue_clear();
    queue_length = 0;
  endfunction

  function automatic void queue_transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                                         input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ);
    if (queue_length < MAX_QUEUE) begin
      queue_write[queue_length] = write;
      queue_address[queue_length] = address;
      queue_data[queue_length] = data;
      queue_size[queue_length] = size;
      queue_trans[queue_length] = trans;
    end
    queue_length++;
  endfunction

  task automatic master_idle();
    master_select = 1'b0;
    master_trans = IDLE;
    master_write = 1'b0;
  endtask

  // one master process serves every caller, so its body is compiled once
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_DATA = 3;

  bit master_request = 1'b0;
  int expectation = EXPECT_NONE;
  logic [31:0] expected_data = '0;
  string expectation_text = "";

  task automatic ahb_run();
    master_request = 1'b1;
    wait (!master_request);
  endtask

  task automatic master_serve();
    int issued;
    int completed;
    int data_slot;
    int wait_cycles;
    bit wdata_due;
    bit error_started;
    bit finished_earlier;
    issued = 0;
    completed = 0;
    data_slot = -1;
    wait_cycles = 0;
    wdata_due = 1'b0;
    error_started = 1'b0;
    for (int i = 0; i < queue_length; i++)
      result_response[i] = ABORTED;
    if (!fabric_rst_out_n)
      wait (fabric_rst_out_n);

    while (completed < queue_length) begin
      @(negedge fabric_clk);
      if (!fabric_rst_out_n) begin
        master_idle();
        break;
      end
      if (wdata_due) begin
        master_wdata = queue_data[data_slot];
        wdata_due = 1'b0;
      end

      finished_earlier = data_slot < 0;
      if (data_slot >= 0) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_started)
            fail($sformatf("one-cycle ERROR response at address %04h", queue_address[data_slot]));
          result_response[data_slot] = ahb_hresp ? ERROR : OKAY;
          result_data[data_slot] = ahb_hrdata;
          result_time[data_slot] = $realtime + FABRIC_PERIOD / 2.0;
          track_flags(data_slot);
          completed++;
          data_slot = -1;
          error_started = 1'b0;
          wait_cycles = 0;
        end else begin
          if (ahb_hresp)
            error_started = 1'b1;
          else if (error_started)
            fail("ahb_hresp fell in the middle of an ERROR response");
          wait_cycles++;
          if (wait_cycles > 400)
            fail($sformatf("transfer to %04h still waiting after 400 fabric cycles", queue_address[data_slot]));
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("ahb_hreadyout low or ahb_hresp high with no transfer in its data phase");
      end

      if (ahb_hreadyout && issued < queue_length && data_slot < 0 && (pipelined || finished_earlier)) begin
        master_select = 1'b1;
        master_trans = queue_trans[issued];
        master_address = queue_address[issued];
        master_write = queue_write[issued];
        master_size = queue_size[issued];
        data_slot = issued;
        issue_beat[issued] = beats;
        if (queue_write[issued] && queue_address[issued] == CONTROL && (queue_data[issued] & RUN))
          engine_quiet = 1'b0;
        issued++;
        wdata_due = 1'b1;
        address_time = $realtime + FABRIC_PERIOD / 2.0;
        addresses_issued++;
      end else begin
        master_select = data_slot >= 0 && issued < queue_length && gap_trans != IDLE;
        master_trans = (data_slot >= 0 && issued < queue_length) ? gap_trans : IDLE;
      end
    end
    @(posedge fabric_clk);
  endtask

  initial begin
    forever begin
      wait (master_request);
      if (queue_length > MAX_QUEUE)
        fail("AHB queue overflow");
      master_serve();
      check_expectation();
      master_request = 1'b0;
    end
  end

  // every STATUS read is held to the model, and every CONTROL write with CLEAR_SATURATION moves the flags
  function automatic void track_flags(input int slot);
    logic [31:0] flags;
    if (result_response[slot] != OKAY)
      return;
    if (!queue_write[slot] && queue_address[slot] == STATUS) begin
      flags = decided_flags(issue_beat[slot], beats, "STATUS read");
      status_flags[slot] = flags;
      if ((result_data[slot] & SATURATION_FLAGS) !== flags)
        fail($sformatf("%s: STATUS reads %08h between beats %0d and %0d, the model's flags are %08h", scenario,
                       result_data[slot], issue_beat[slot], beats, flags));
      flag_reads++;
    end
    if (queue_write[slot] && queue_address[slot] == CONTROL && (queue_data[slot] & CLEAR_SATURATION)) begin
      if (clear_at_stop)
        clear_pending = 1'b1;
      else
        flags_cleared(issue_beat[slot], beats);
    end
  endfunction

  function automatic void check_expectation();
    string access;
    access = $sformatf("%s of %08h to %04h", queue_write[0] ? "write" : "read", queue_data[0], queue_address[0]);
    case (expectation)
      EXPECT_OKAY:
        for (int i = 0; i < queue_length; i++)
          if (result_response[i] != OKAY)
            fail($sformatf("%s%s: %s of %04h got %s, expected OKAY", expectation_text,
                           expectation_text == "" ? "" : ",", queue_write[i] ? "write" : "read", queue_address[i],
                           response_text(result_response[i])));
      EXPECT_ERROR:
        if (result_response[0] != ERROR)
          fail($sformatf("%s (size %0d)%s got %s, expected ERROR", access, queue_size[0], expectation_text,
                         response_text(result_response[0])));
      EXPECT_DATA: begin
        if (!queue_write[0] && queue_address[0] == STATUS)
          expected_data = (expected_data & ~SATURATION_FLAGS) | status_flags[0];
        if (result_response[0] != OKAY || result_data[0] !== expected_data)
          fail($sformatf("read of %04h%s got %s %08h, expected OKAY %08h", queue_address[0], expectation_text,
                         response_text(result_response[0]), result_data[0], expected_data));
      end
      default: ;
    endcase
    expectation = EXPECT_NONE;
  endfunction

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data, input string what = "");
    queue_length = 0;
    queue_transfer(1'b1, address, data);
    expectation = EXPECT_OKAY;
    expectation_text = what;
    ahb_run();
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
    queue_length = 0;
    queue_transfer(1'b0, address, '0);
    expectation = EXPECT_OKAY;
    expectation_text = "";
    ahb_run();
    data = result_data[0];
  endtask

  task automatic ahb_check(input logic [12:0] address, input logic [31:0] expected, input string what = "");
    queue_length = 0;
    queue_transfer(1'b0, address, '0);
    expectation = EXPECT_DATA;
    expected_data = expected;
    expectation_text = what;
    ahb_run();
  endtask

  task automatic ahb_expect_error(input logic write, input logic [12:0] address, input logic [31:0] data = '0,
                                  input logic [2:0] size = WORD, input string why = "");
    queue_length = 0;
    queue_transfer(write, address, data, size);
    expectation = EXPECT_ERROR;
    expectation_text = why;
    ahb_run();
  endtask

  task automatic ahb_run_okay(input string what);
    expectation = EXPECT_OKAY;
    expectation_text = what;
    ahb_run();
  endtask

  function automatic string response_text(input int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "no response (master reset)";
  endfunction

  // engine control
  task automatic core_reset(input int cycles = 4);
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_beats(input int target);
    realtime deadline;
    deadline = $realtime + real'(target - beats + 200) * core_period * 4.0 + 20000.0;
    while (beats < target) begin
      @(negedge core_clk);
      if ($realtime > deadline)
        fail($sformatf("%s stalled at beat %0d waiting for beat %0d", scenario, beats, target));
    end
  endtask

  task automatic wait_stopped(output int issued);
    int quiet;
    quiet = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      quiet = dds_valid ? 0 : quiet + 1;
    end
    issued = beats;
    engine_quiet = 1'b1;
  endtask

  task automatic write_table(input logic [12:0] base);
    queue_clear();
    for (int i = 0; i < 256; i++)
      queue_transfer(1'b1, base + 13'(4 * i), table_words[i]);
    ahb_run_okay("table load");
  endtask

  task automatic load_table(input int index, input logic [31:0] identity);
    string path;
    path = $sformatf("%s/table_%08h.hex", vector_directory, identity);
    require_file(path);
    $readmemh(path, table_words);
    if (index == 0) begin
      ahb_write(CONTROL, TABLE_SELECT);
      write_table(TABLE0);
      ahb_write(CONTROL, 0);
    end else begin
      write_table(TABLE1);
    end
    loaded_table[index] = identity;
  endtask

  task automatic configure_work();
    if (params[P_TABLE1] != 0 && loaded_table[1] != params[P_TABLE1])
      load_table(1, params[P_TABLE1]);
    if (params[P_TABLE0] != 0 && loaded_table[0] != params[P_TABLE0])
      load_table(0, params[P_TABLE0]);
    queue_clear();
    for (int i = 0; i < params[P_SETUP_COUNT]; i++)
      queue_transfer(1'b1, setup_words[2 * i][12:0], setup_words[2 * i + 1]);
    ahb_run_okay($sformatf("%s setup", scenario));
  endtask

  task automatic arm_checker();
    dds_origin = 0;
    dds_start = 0;
    dds_end = params[P_DDS_COUNT];
    dds_tail = params[P_DDS_TAIL];
    dds_from = 0;
    sdm_origin = 0;
    sdm_start = 0;
    sdm_end = params[P_SDM_COUNT];
    sdm_tail = params[P_SDM_TAIL];
    dds_compared = 0;
    sdm_compared = 0;
    for (int i = 0; i < 4; i++) begin
      skip_low[i] = 0;
      skip_high[i] = 0;
      sdm_skip_low[i] = 0;
      sdm_skip_high[i] = 0;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      driven[i] = 1'b0;
    cal_mode = params[P_CAL_MODE];
    cal_first = params[P_CAL_FIRST];
    cal_count = params[P_CAL_COUNT];
    cal_latency = params[P_CAL_LATENCY];
    cal_noise = 1'b0;
    require_continuous = 1'b0;
    check_dds = 1'b1;
    check_sdm = 1'b1;
  endtask

  task automatic prepare_work(input string name, input int reset_cycles = 4);
    int errors;
    check_dds = 1'b0;
    check_sdm = 1'b0;
    cal_mode = CAL_NONE;
    load_scenario(name);
    core_reset(reset_cycles);
    wait_flag_clear_work(errors);
    configure_work();
    arm_checker();
  endtask

  task automatic start_engine();
    ahb_write(CONTROL, params[P_CONTROL]);
  endtask

  task automatic wait_compared_work();
    realtime deadline;
    deadline = $realtime + real'(params[P_DDS_COUNT] + 400) * core_period * 4.0 + 50000.0;
    while (dds_compared < params[P_DDS_COUNT] || sdm_compared < params[P_SDM_COUNT]) begin
      @(negedge core_clk);
      if ($realtime > deadline)
        fail($sformatf("%s compared %0d of %0d beats and %0d of %0d sigma-delta samples", scenario, dds_compared,
                       params[P_DDS_COUNT], sdm_compared, params[P_SDM_COUNT]));
    end
  endtask

  // after a core reset every transfer gets ERROR until the bridge flag clears
  task automatic wait_flag_clear_work(output int errors);
    errors = 0;
    forever begin
      queue_clear();
      queue_transfer(1'b0, ID, '0);
      ahb_run();
      if (result_response[0] == OKAY) begin
        if (result_data[0] !== ID_VALUE)
          fail($sformatf("first read of ID after a core reset returned %08h", result_data[0]));
        return;
      end
      errors++;
      if (errors > 4)
        fail("every transfer still gets ERROR well after the core reset ended");
    end
  endtask

  task automatic wait_flag_clear_quiet();
    int errors;
    wait_flag_clear(errors);
  endtask

  task automatic read_taps_work(output logic [31:0] values [0:7]);
    queue_clear();
    for (int k = 0; k < equalizer_taps; k++)
      queue_transfer(1'b0, TAP + 13'(4 * k), '0);
    ahb_run_okay("TAP read-back");
    for (int k = 0; k < equalizer_taps; k++)
      values[k] = result_data[k];
  endtask

  task automatic check_taps_work(input int offset, input string what);
    logic [31:0] values [0:7];
    read_taps_work(values);
    for (int k = 0; k < equalizer_taps; k++)
      if (values[k] !== extra_words[offset + k])
        fail($sformatf("%s %s: TAP%0d reads %08h, expected %08h", scenario, what, k, values[k],
                       extra_words[offset + k]));
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("STATUS %08h %s, expected %08h under mask %08h", value, what, expected, mask));
  endtask

  // checkpoints in extra: count, then a beat and the expected accumulators for each
  task automatic run_checkpoints_work();
    int count;
    int offset;
    count = extra_words[0];
    offset = 1;
    for (int i = 0; i < count; i++) begin
      if (extra_words[offset] != 0) begin
        wait_beats(extra_words[offset]);
        check_taps_work(offset + 1, $sformatf("at beat %0d", extra_words[offset]));
      end
      offset += 1 + equalizer_taps;
    end
  endtask

  // heavy steps run in one service process, so their bodies are compiled once
  localparam int SERVICE_NONE = 0;
  localparam int SERVICE_PREPARE = 1;
  localparam int SERVICE_CONFIGURE = 2;
  localparam int SERVICE_TAPS = 3;
  localparam int SERVICE_COMPARED = 4;
  localparam int SERVICE_FLAG = 5;
  localparam int SERVICE_CHECKPOINTS = 6;

  int service = SERVICE_NONE;
  string service_text = "";
  int service_number = 0;
  logic [31:0] service_values [0:7];

  task automatic request_service(input int what);
    service = what;
    wait (service == SERVICE_NONE);
  endtask

  initial begin
    forever begin
      wait (service != SERVICE_NONE);
      case (service)
        SERVICE_PREPARE: prepare_work(service_text, service_number);
        SERVICE_CONFIGURE: configure_work();
        SERVICE_TAPS: check_taps_work(service_number, service_text);
        SERVICE_COMPARED: wait_compared_work();
        SERVICE_FLAG: wait_flag_clear_work(service_number);
        SERVICE_CHECKPOINTS: run_checkpoints_work();
        default: ;
      endcase
      service = SERVICE_NONE;
    end
  end

  task automatic prepare(input string name, input int reset_cycles = 4);
    service_text = name;
    service_number = reset_cycles;
    request_service(SERVICE_PREPARE);
  endtask

  task automatic configure();
    request_service(SERVICE_CONFIGURE);
  endtask

  task automatic check_taps(input int offset, input string what);
    service_text = what;
    service_number = offset;
    request_service(SERVICE_TAPS);
  endtask

  task automatic wait_compared();
    request_service(SERVICE_COMPARED);
  endtask

  task automatic wait_flag_clear(output int errors);
    request_service(SERVICE_FLAG);
    errors = service_number;
  endtask

  task automatic run_checkpoints();
    request_service(SERVICE_CHECKPOINTS);
  endtask

  task automatic preload_checkpoint();
    if (params[P_EXTRA_COUNT] > 1 && extra_words[0] != 0 && extra_words[1] == 0)
      check_taps(2, "before the start");
  endtask

  // the pm scenarios keep a clip count in their extra file, not tap checkpoints
  task automatic run_scenario(input string name, input bit checkpoints = 1'b1);
    prepare(name);
    preload_checkpoint();
    start_engine();
    if (checkpoints && params[P_EXTRA_COUNT] > 0)
      run_checkpoints();
    wait_compared();
    $display("%s: %0d beats and %0d sigma-delta samples match", name, dds_compared, sdm_compared);
  endtask

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = width >= 32 ? '1 : (32'h1 << width) - 1;
    value &= mask;
    if (width < 32 && value[width - 1])
      value |= ~mask;
    return value;
  endfunction

  // workload
  task automatic test_workload();
    realtime window_start;
    realtime window_end;
    int sdm_first;
    int sdm_last;
    real microseconds;
    prepare("workload");
    start_engine();
    wait_beats(1000);
    window_start = $realtime;
    sdm_first = sdm_samples;
    require_continuous = 1'b1;
    wait_beats(7000);
    window_end = $realtime;
    sdm_last = sdm_samples;
    require_continuous = 1'b0;
    microseconds = (window_end - window_start) / 1000.0;
    $display("FIGURE dds_msps %0.3f", 6000.0 / microseconds);
    $display("FIGURE sdm_msps %0.3f", real'(sdm_last - sdm_first) / microseconds);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    run_checkpoints();
    wait_compared();
    check_status(SATURATION_FLAGS, 0, "after the workload");
    $display("workload: %0d beats and %0d sigma-delta samples match, no saturation flag", dds_compared, sdm_compared);
  endtask

  // latency and AM alignment
  task automatic test_latency();
    string names [0:1] = '{"latency_d8", "latency_d512"};
    int delay;
    int main_beat;
    int offset_beat;
    int amplitude_beat;
    longint first_cycle;
    foreach (names[i]) begin
      prepare(names[i]);
      cal_noise = 1'b1;
      start_engine();
      wait_beats(1);
      first_cycle = core_cycle;
      wait_compared();
      delay = extra_words[0];
      main_beat = 15 + reference + delay;
      offset_beat = -1;
      amplitude_beat = -1;
      for (int j = params[P_DDS_COUNT] - 1; j >= 0; j--) begin
        if (observed_dds[j][47:16] != 0)
          offset_beat = j;
        if (observed_dds[j][15:0] != 0)
          amplitude_beat = j;
        if ((observed_dds[j][47:16] != 0) != (observed_dds[j][15:0] != 0))
          fail($sformatf("D = %0d: offset and AM scale change in different beats around beat %0d", delay, j));
      end
      if (offset_beat != main_beat || amplitude_beat != main_beat)
        fail($sformatf("D = %0d: main term in beat %0d and AM scale in beat %0d, expected both in beat %0d",
                       delay, offset_beat, amplitude_beat, main_beat));
      $display("latency D = %0d: main term of sample 0 and its AM scale in beat %0d after the first beat (15 + R + D = %0d)",
               delay, offset_beat, main_beat);
    end
  endtask

  // resets
  logic [31:0] shadow [0:255];
  logic [31:0] cal_step_shadow = 32'd8;
  int performed_on_error = 0;

  function automatic logic [31:0] pattern(input int number, input int salt);
    return (32'(number) * 32'h9E3779B1) ^ (32'(salt) * 32'h7F4A7C15) ^ 32'h5A0F_C3A5;
  endfunction

  task automatic fill_shadow();
    queue_clear();
    for (int i = 0; i < 256; i++) begin
      shadow[i] = pattern(i, 1);
      queue_transfer(1'b1, TABLE1 + 13'(4 * i), shadow[i]);
    end
    ahb_run_okay("TABLE1 fill");
    loaded_table[1] = 0;
  endtask

  task automatic check_shadow(input int word, input string what);
    ahb_check(TABLE1 + 13'(4 * word), shadow[word], what);
  endtask

  task automatic core_reset_event(input int kind, input int length, input int phase, input int number);
    int word;
    int other;
    int issued_before;
    int response;
    int attempts;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] data;
    realtime reset_time;
    realtime accept_time;
    realtime done_time;
    string where;
    word = 1 + (number * 7) % 255;
    other = 1 + (number * 13 + 5) % 255;
    if (other == word)
      other = word % 255 + 1;
    new_value = pattern(number, 2);
    where = $sformatf("core reset of %0d cycles, %0.1f ns into a %s", length, 1.7 + phase * 15.3,
                      kind == 0 ? "TABLE1 write" : kind == 1 ? "TABLE1 read" : "table-swap write");

    queue_clear();
    case (kind)
      0: queue_transfer(1'b1, TABLE1 + 13'(4 * word), new_value);
      1: queue_transfer(1'b0, TABLE1 + 13'(4 * word), '0);
      default: queue_transfer(1'b1, CONTROL, RUN | TABLE_SELECT);
    endcase
    issued_before = addresses_issued;
    reset_time = 0.0;
    fork
      ahb_run();
      begin
        wait (addresses_issued != issued_before);
        #(address_time - $realtime + 1.7 + phase * 15.3);
        reset_time = $realtime;
        core_rst_n = 1'b0;
        #(real'(length) * core_period);
        core_rst_n = 1'b1;
      end
    join
    response = result_response[0];
    accept_time = address_time;
    done_time = result_time[0];

    if (response == ABORTED)
      fail($sformatf("%s: transfer got no response", where));
    if (reset_time < accept_time + 3.0 * FABRIC_PERIOD && response != ERROR)
      fail($sformatf("%s: OKAY although the core reset met the transfer before any acknowledge", where));
    if (reset_time > done_time && response != OKAY)
      fail($sformatf("%s: ERROR although the transfer ended before the reset", where));
    if (kind == 1 && response == OKAY && result_data[0] !== shadow[word])
      fail($sformatf("%s: read returned OKAY with %08h, expected %08h", where, result_data[0], shadow[word]));

    if (number % 2 == 0) begin
      wait_flag_clear(attempts);
    end else begin
      other_value = pattern(number, 3);
      attempts = 0;
      forever begin
        queue_clear();
        queue_transfer(1'b1, TABLE1 + 13'(4 * other), other_value);
        ahb_run();
        if (result_response[0] == OKAY)
          break;
        attempts++;
        if (attempts > 4)
          fail($sformatf("%s: writes still get ERROR after the reset ended", where));
      end
      shadow[other] = other_value;
    end

    ahb_check(CONTROL, 32'h0, $sformatf(" after %s", where));
    ahb_check(DELAY, 32'd8, $sformatf(" after %s", where));
    ahb_check(FREQUENCY, 32'h0, $sformatf(" after %s", where));
    if (kind == 0) begin
      ahb_read(TABLE1 + 13'(4 * word), data);
      if (response == OKAY && data !== new_value)
        fail($sformatf("%s: write got OKAY but the word reads %08h", where, data));
      if (data !== new_value && data !== shadow[word])
        fail($sformatf("%s: word reads %08h, neither the old %08h nor the written %08h", where, data, shadow[word],
                       new_value));
      // a write the core performed just before the reset still ends with ERROR, so it is counted, not failed
      if (response == ERROR && data === new_value && new_value !== shadow[word])
        performed_on_error++;
      shadow[word] = data;
    end
    check_shadow(0, $sformatf(" (word 0) after %s", where));
    check_shadow(other, $sformatf(" after %s", where));

    configure();
    arm_checker();
    start_engine();
    wait_compared();
  endtask

  task automatic fabric_reset_pulse(input real length);
    int edges;
    fabric_rst_n = 1'b0;
    #0.05;
    if (fabric_rst_out_n)
      fail("fabric_rst_out_n did not fall with fabric_rst_n");
    #(length - 0.05);
    fabric_rst_n = 1'b1;
    edges = 0;
    while (!fabric_rst_out_n && edges < 4) begin
      @(posedge fabric_clk);
      edges++;
      #0.05;
    end
    if (edges != 2)
      fail($sformatf("fabric_rst_out_n rose %0d fabric edges after fabric_rst_n, expected 2", edges));
  endtask

  task automatic fabric_reset_event(input int kind, input real length, input int phase, input int number);
    int word;
    int other;
    int issued_before;
    int response;
    logic [31:0] new_value;
    logic [31:0] data;
    string where;
    word = 1 + (number * 11 + 3) % 255;
    other = 1 + (number * 17 + 9) % 255;
    if (other == word)
      other = word % 255 + 1;
    new_value = kind == 2 ? 32'(number % 16) : pattern(number, 4);
    where = $sformatf("fabric reset of %0.1f ns, %0.1f ns into a %s", length, 1.3 + phase * 15.3,
                      kind == 0 ? "TABLE1 write" : kind == 1 ? "TABLE1 read" : "CAL_STEP write");

    queue_clear();
    case (kind)
      0: queue_transfer(1'b1, TABLE1 + 13'(4 * word), new_value);
      1: queue_transfer(1'b0, TABLE1 + 13'(4 * word), '0);
      default: queue_transfer(1'b1, CAL_STEP, new_value);
    endcase
    issued_before = addresses_issued;
    fork
      ahb_run();
      begin
        wait (addresses_issued != issued_before);
        #(address_time - $realtime + 1.3 + phase * 15.3);
        fabric_reset_pulse(length);
      end
    join
    response = result_response[0];
    if (response == ERROR)
      fail($sformatf("%s: ERROR response", where));
    if (kind == 1 && response == OKAY && result_data[0] !== shadow[word])
      fail($sformatf("%s: read returned OKAY with %08h, expected %08h", where, result_data[0], shadow[word]));

    // ahb_run offers this read in the first cycle after fabric_rst_out_n rises
    check_shadow(other, $sformatf(" as the first access after %s", where));
    if (kind == 2) begin
      ahb_read(CAL_STEP, data);
      if (data !== new_value && data !== cal_step_shadow)
        fail($sformatf("%s: CAL_STEP reads %08h, neither %08h nor %08h", where, data, cal_step_shadow, new_value));
      if (response == OKAY && data !== new_value)
        fail($sformatf("%s: write got OKAY but CAL_STEP reads %08h", where, data));
      cal_step_shadow = data;
    end else begin
      ahb_read(TABLE1 + 13'(4 * word), data);
      if (data !== shadow[word] && !(kind == 0 && data === new_value))
        fail($sformatf("%s: word reads %08h, expected %08h%s", where, data, shadow[word],
                       kind == 0 ? " or the written value" : ""));
      if (kind == 0 && response == OKAY && data !== new_value)
        fail($sformatf("%s: write got OKAY but the word reads %08h", where, data));
      shadow[word] = data;
    end
    check_shadow(0, $sformatf(" (word 0) after %s", where));
  endtask

  task automatic test_resets();
    int lengths [0:2] = '{1, 3, 10};
    real fabric_lengths [0:2] = '{4.1, 23.7, 61.9};
    int number;
    prepare("resets_base");
    fill_shadow();
    cal_noise = 1'b1;
    start_engine();
    wait_compared();

    number = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int length = 0; length < 3; length++)
        for (int phase = 0; phase < 14; phase++) begin
          core_reset_event(kind, lengths[length], phase, number);
          number++;
        end
    $display("resets: %0d core resets in mid-traffic, outputs matched after each", number);
    if (performed_on_error > 0)
      note($sformatf("%0d writes were performed although the core reset gave them ERROR", performed_on_error));

    prepare("resets_fabric");
    cal_noise = 1'b1;
    start_engine();
    wait_beats(params[P_DDS_COUNT]);
    require_continuous = 1'b1;
    ahb_write(CAL_STEP, cal_step_shadow);
    fabric_reset_pulse(33.3);
    check_shadow(0, " after a fabric reset with the bus idle");
    number = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int length = 0; length < 3; length++)
        for (int phase = 0; phase < 14; phase++) begin
          fabric_reset_event(kind, fabric_lengths[length], phase, number);
          number++;
        end
    require_continuous = 1'b0;
    $display("resets: %0d fabric resets in mid-traffic, %0d beats of continuous output matched", number, dds_compared);
  endtask

  // resets next to a transfer
  localparam real GOLDEN = 0.6180339887;

  realtime last_valid = 0.0;

  always @(posedge core_clk)
    if (dds_valid)
      last_valid = $realtime;

  // stretches one low phase of the core clock so that a rising edge falls phase ns after target
  task automatic align_core(input realtime target, input real phase);
    realtime rising;
    real shift;
    @(posedge core_clk);
    rising = $realtime;
    shift = target + phase - rising;
    shift -= core_period * $floor(shift / core_period);
    core_stretch = shift;
  endtask

  function automatic string lead_text(input real offset);
    return $sformatf("%0.1f ns %s", offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after");
  endfunction

  int reset_trials [0:2] = '{0, 0, 0};
  int error_trials [0:2] = '{0, 0, 0};
  int wrong_trials [0:2] = '{0, 0, 0};
  string first_wrong [0:2] = '{"", "", ""};

  task automatic core_reset_trial(input int kind, input real offset, input real width, input int number,
                                  input real first_offset = 0.0, input real first_width = 0.0);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    realtime address_edge;
    realtime release_time;
    real phase;
    int word;
    int attempts;
    int response;
    string target;
    string where;
    string wrong;

    phase = core_period * (real'(number) * GOLDEN - $floor(real'(number) * GOLDEN));
    word = number % 256;
    case (kind)
      0: begin
        address = FREQUENCY;
        value = 32'h0100_0000;
        target = "FREQUENCY";
      end
      1: begin
        address = CONTROL;
        value = RUN;
        target = "CONTROL";
      end
      default: begin
        address = TABLE1 + 13'(4 * word);
        value = pattern(number, 5);
        target = $sformatf("TABLE1 word %0d", word);
      end
    endcase
    where = $sformatf("trial %0d, %s write of %08h, core reset of %0.1f ns falling %s its address phase", number,
                      target, value, width, lead_text(offset));
    if (first_width > 0.0)
      where = $sformatf("%s, after one of %0.1f ns falling %s", where, first_width, lead_text(first_offset));
    where = $sformatf("%s, core edge %0.2f ns after that phase", where, phase);

    @(posedge fabric_clk);
    address_edge = $realtime + (first_width > 0.0 ? 8.0 : 4.0) * FABRIC_PERIOD;
    align_core(address_edge, phase);
    queue_clear();
    queue_transfer(1'b1, address, value);
    release_time = 0.0;
    fork
      begin
        #(address_edge - 15.0 - $realtime);
        ahb_run();
      end
      begin
        if (first_width > 0.0) begin
          #(address_edge + first_offset - $realtime);
          core_rst_n = 1'b0;
          #(first_width);
          core_rst_n = 1'b1;
        end
        #(address_edge + offset - $realtime);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (address_time < address_edge - 0.01 || address_time > address_edge + 0.01)
      fail($sformatf("%s: address phase taken at %0.3f ns, planned for %0.3f ns", where, address_time,
                     address_edge));
    response = result_response[0];
    wait_flag_clear(attempts);
    ahb_read(address, data);

    wrong = "";
    if (response == ABORTED)
      wrong = "no response";
    else if (response == OKAY && offset >= 0.0)
      wrong = "OKAY although the core reset met the transfer";
    else if (kind == 0 && data !== (response == OKAY ? value : 32'h0))
      wrong = $sformatf("%s, yet FREQUENCY reads %08h", response_text(response), data);
    else if (kind == 1 && response == ERROR && (data !== 32'h0 || last_valid > release_time))
      wrong = $sformatf("ERROR, yet CONTROL reads %08h%s", data,
                        last_valid > release_time ? " and dds_valid rose after the reset" : "");
    else if (kind == 1 && response == OKAY && data !== value)
      wrong = $sformatf("OKAY, yet CONTROL reads %08h", data);
    else if (kind == 2 && response == OKAY && data !== value)
      wrong = $sformatf("OKAY, yet the word reads %08h", data);
    // The core cannot take a request within one core cycle of its address phase, and the TABLE1 resets
    // fall before then, so an ERROR write was never performed ahead of the reset and must leave the word alone.
    else if (kind == 2 && response == ERROR && data !== shadow[word])
      wrong = $sformatf("ERROR, yet the word reads %08h, was %08h", data, shadow[word]);

    reset_trials[kind]++;
    if (response == ERROR)
      error_trials[kind]++;
    if (wrong != "") begin
      wrong_trials[kind]++;
      if (first_wrong[kind] == "")
        first_wrong[kind] = $sformatf("%s: %s", where, wrong);
    end

    // back to the reset state for the next trial
    if (kind == 0 && data !== 32'h0)
      ahb_write(FREQUENCY, 32'h0, " (FREQUENCY cleared after a trial)");
    if (kind == 1 && (data !== 32'h0 || last_valid > release_time)) begin
      core_reset();
      wait_flag_clear(attempts);
    end
    if (kind == 2)
      shadow[word] = data;
  endtask

  // the bridge trials start from a stopped engine with zero outputs and no port checks
  task automatic quiet_engine();
    int errors;
    checker_armed = 1'b0;
    require_continuous = 1'b0;
    cal_noise = 1'b0;
    core_reset(4);
    wait_flag_clear(errors);
  endtask

  task automatic test_core_reset_write();
    real widths [0:2][0:7] = '{'{0.1, 2.1, 4.1, 6.1, 7.9, 9.9, 11.9, 13.9},
                               '{0.1, 1.3, 2.9, 4.9, 0.0, 0.0, 0.0, 0.0},
                               '{0.1, 4.1, 9.9, 13.9, 0.0, 0.0, 0.0, 0.0}};
    int width_count [0:2] = '{8, 4, 4};
    int offset_count [0:2] = '{56, 56, 48};
    string names [0:2] = '{"FREQUENCY", "CONTROL.RUN", "TABLE1"};
    int number;
    fill_shadow();
    number = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int width = 0; width < width_count[kind]; width++)
        for (int offset = 0; offset < offset_count[kind]; offset++) begin
          core_reset_trial(kind, -40.1 + real'(offset), widths[kind][width], number);
          number++;
        end
    for (int kind = 0; kind < 3; kind++)
      $display("core_reset_write: %s writes, %0d trials, %0d answered ERROR, %0d wrong", names[kind],
               reset_trials[kind], error_trials[kind], wrong_trials[kind]);
    for (int kind = 0; kind < 3; kind++)
      if (wrong_trials[kind] > 0)
        $display("core_reset_write: first wrong %s", first_wrong[kind]);
    for (int kind = 0; kind < 3; kind++)
      if (wrong_trials[kind] > 0) begin
        fail($sformatf("%0d of %0d FREQUENCY, %0d of %0d CONTROL.RUN and %0d of %0d TABLE1 writes went wrong, first %s",
                       wrong_trials[0], reset_trials[0], wrong_trials[1], reset_trials[1], wrong_trials[2],
                       reset_trials[2], first_wrong[kind]));
        break;
      end
  endtask

  // A second short pulse that falls just after the fabric edge following the flag's clear meets a stale
  // synchronized copy of the first pulse. The first pulse falls in the cycle three edges ahead of that clear,
  // and the address phase is placed one to four edges after it.
  task automatic test_core_reset_double();
    real first_leads [0:3] = '{59.9, 50.1, 45.1, 41.1};
    real first_widths [0:2] = '{0.1, 7.1, 14.3};
    real second_widths [0:2] = '{0.1, 1.3, 2.9};
    real clear_edge;
    real gap;
    int number;
    reset_trials[0] = 0;
    error_trials[0] = 0;
    wrong_trials[0] = 0;
    first_wrong[0] = "";
    number = 0;
    for (int edges = 1; edges <= 4; edges++)
      for (int width = 0; width < 3; width++)
        for (int step = 0; step < 60; step++) begin
          clear_edge = -FABRIC_PERIOD * real'(edges);
          gap = 15.1 + 0.5 * real'(step);
          core_reset_trial(0, clear_edge + gap, second_widths[width], number, clear_edge - first_leads[number % 4],
                           first_widths[number % 3]);
          number++;
        end
    $display("core_reset_double: %0d FREQUENCY writes, %0d answered ERROR, %0d wrong", reset_trials[0],
             error_trials[0], wrong_trials[0]);
    if (wrong_trials[0] > 0)
      fail($sformatf("%0d of %0d FREQUENCY writes met by two core resets went wrong, first %s", wrong_trials[0],
                     reset_trials[0], first_wrong[0]));
  endtask

  int pipeline_trials = 0;
  int pipeline_written = 0;
  int pipeline_wrong = 0;
  string pipeline_first = "";

  // The FREQUENCY write waits while the master holds the DEVIATION write's address phase on the bus. The
  // master's outputs reach IDLE only after the first fabric edge of its reset, so the bridge meets them there.
  task automatic pipeline_trial(input real lead, input real phase, input int number);
    logic [31:0] frequency;
    logic [31:0] deviation;
    realtime first_edge;
    realtime third_edge;
    string where;
    where = $sformatf("trial %0d, fabric reset falling %0.1f ns before the third edge of the FREQUENCY write", number,
                      lead);
    where = $sformatf("%s, core edge %0.2f ns after its second edge", where, phase);

    @(posedge fabric_clk);
    first_edge = $realtime + 4.0 * FABRIC_PERIOD;
    third_edge = first_edge + 2.0 * FABRIC_PERIOD;
    align_core(first_edge + FABRIC_PERIOD, phase);

    #(first_edge - FABRIC_PERIOD / 2.0 - $realtime);
    master_select = 1'b1;
    master_trans = NONSEQ;
    master_address = FREQUENCY;
    master_write = 1'b1;
    master_size = WORD;

    #(FABRIC_PERIOD);
    if (ahb_hreadyout)
      fail($sformatf("%s: the FREQUENCY write took no wait state", where));
    master_wdata = 32'h0001_1000;
    master_address = DEVIATION;
    master_reset_late = 1'b1;

    #(third_edge - lead - $realtime);
    fabric_rst_n = 1'b0;
    #(lead + 1.0);
    master_idle();
    master_reset_late = 1'b0;
    #(FABRIC_PERIOD / 2.0 - 1.0);
    master_wdata = 32'h0000_0155;
    #(FABRIC_PERIOD);
    fabric_rst_n = 1'b1;

    ahb_read(FREQUENCY, frequency);
    ahb_read(DEVIATION, deviation);
    if ((frequency !== 32'h0001_1000 && frequency !== 32'h0) || deviation !== 32'h0) begin
      pipeline_wrong++;
      if (pipeline_first == "")
        pipeline_first = $sformatf("%s: FREQUENCY reads %08h and DEVIATION %08h", where, frequency, deviation);
    end
    if (frequency === 32'h0001_1000)
      pipeline_written++;
    pipeline_trials++;

    if (frequency !== 32'h0)
      ahb_write(FREQUENCY, 32'h0, " (FREQUENCY cleared after a trial)");
    if (deviation !== 32'h0)
      ahb_write(DEVIATION, 32'h0, " (DEVIATION cleared after a trial)");
  endtask

  task automatic test_fabric_reset_pipeline();
    real leads [0:4] = '{0.2, 1.2, 2.2, 3.2, 4.2};
    int number;
    number = 0;
    for (int index = 0; index < 5; index++)
      for (int step = 0; step < 28; step++) begin
        pipeline_trial(leads[index], core_period * (real'(step) + 0.5) / 28.0, number);
        number++;
      end
    $display("fabric_reset_pipeline: %0d trials, FREQUENCY written in %0d, %0d wrong", pipeline_trials,
             pipeline_written, pipeline_wrong);
    if (pipeline_wrong > 0)
      fail($sformatf("%0d of %0d pipelined writes cut by a fabric reset went wrong, first %s", pipeline_wrong,
                     pipeline_trials, pipeline_first));
  endtask

  // calibration
  task automatic calibration_closed(input string name);
    real early;
    real late;
    int last;
    prepare(name);
    start_engine();
    run_checkpoints();
    wait_compared();
    early = 0.0;
    late = 0.0;
    last = cal_first + cal_count;
    for (int b = cal_first; b < last; b++)
      if (!driven[b])
        fail($sformatf("%s: no error was driven for beat %0d", name, b));
    for (int i = 0; i < 256; i++) begin
      early += magnitude(driven_error[cal_first + i]);
      late += magnitude(driven_error[last - 256 + i]);
    end
    early /= 256.0;
    late /= 256.0;
    if (late * 4.0 > early)
      fail($sformatf("%s: mean error %0.1f over the last 256 beats against %0.1f over the first", name, late, early));
    $display("%s: mean |error| %0.1f over the first 256 beats, %0.1f over the last 256", name, early, late);
  endtask

  function automatic real magnitude(input logic [15:0] value);
    return $signed(value) < 0 ? -$itor($signed(value)) : $itor($signed(value));
  endfunction

  function automatic logic [31:0] stimulus_at(input int beat);
    int index;
    index = beat - 11 - reference;
    return index >= 0 ? dl_words[index] : 32'h0;
  endfunction

  task automatic compare_recorded(input int first, input int last, input string what);
    for (int j = first; j < last; j++)
      if (observed_dds[j] !== expected_dds[j])
        fail($sformatf("%s beat %0d (%s): %s, expected %s", scenario, j, what, beat_text(observed_dds[j]),
                       beat_text(expected_dds[j])));
    dds_compared += last - first;
  endtask

  task automatic check_capture(input int count, input int first_part, input int first_beat, input int resume);
    int beat;
    queue_clear();
    for (int i = 0; i < count; i++)
      queue_transfer(1'b0, CAPTURE_ERROR + 13'(4 * i), '0);
    ahb_run_okay("capture error window");
    for (int i = 0; i < count; i++) begin
      beat = i < first_part ? first_beat + i : resume + i - first_part;
      if (result_data[i] !== sign_extend({16'h0, cal_words[beat - cal_first][15:0]}, 16))
        fail($sformatf("capture error word %0d reads %08h, expected the error of beat %0d, %08h", i, result_data[i],
                       beat, sign_extend({16'h0, cal_words[beat - cal_first][15:0]}, 16)));
    end
    queue_clear();
    for (int i = 0; i < count; i++)
      queue_transfer(1'b0, CAPTURE_STIMULUS + 13'(4 * i), '0);
    ahb_run_okay("capture stimulus window");
    for (int i = 0; i < count; i++) begin
      beat = i < first_part ? first_beat + i : resume + i - first_part;
      if (result_data[i] !== stimulus_at(beat))
        fail($sformatf("capture stimulus word %0d reads %08h, expected dl[%0d] = %08h", i, result_data[i],
                       beat - 11 - reference, stimulus_at(beat)));
    end
  endtask

  task automatic calibration_stop();
    int stop_issue;
    int lowest;
    int candidates;
    int resume;
    int divergent;
    int tail;
    int stopped_at;
    int index;
    int base;
    int polls;
    logic [31:0] count;
    logic [31:0] status;
    prepare("calibration_stop");
    stop_issue = extra_words[0];
    lowest = extra_words[1];
    candidates = extra_words[2];
    resume = extra_words[3];
    divergent = extra_words[4];
    tail = extra_words[5];
    ahb_write(CAPTURE_CONTROL, START);
    check_status(CAPTURE_BUSY, CAPTURE_BUSY, "after CAPTURE_CONTROL.START");
    dds_end = divergent;
    start_engine();

    wait_beats(stop_issue);
    ahb_write(CONTROL, CAL_ENABLE);
    wait_stopped(stopped_at);
    cal_noise = 1'b1;
    if (stopped_at > resume - 8)
      fail($sformatf("the engine stopped after %0d samples, too late for the vector set", stopped_at));
    ahb_read(CAPTURE_COUNT, count);
    index = count - lowest;
    if (index < 0 || index >= candidates)
      fail($sformatf("CAPTURE_COUNT %0d after the stop lies outside the vector set's %0d to %0d", count, lowest,
                     lowest + candidates - 1));
    check_status(SOURCE_BUSY | CAPTURE_BUSY | UPDATE_PENDING, CAPTURE_BUSY, "while stopped with a capture run open");
    base = 6 + index * 2 * equalizer_taps;
    check_taps(base, $sformatf("at the stop after %0d accepted errors", count));

    // the restart must not deliver errors for beats before the second window
    for (int b = stopped_at; b < resume; b++)
      cal_words[b - cal_first][16] = 1'b0;
    for (int i = 0; i < tail; i++)
      expected_dds[divergent + i] = candidate_dds[index * tail + i];
    compare_recorded(divergent, beats, "before the stop");
    dds_end = params[P_DDS_COUNT];
    cal_noise = 1'b0;

    ahb_write(CONTROL, RUN | CAL_ENABLE);
    wait_beats(cal_first + cal_count + cal_latency + 12);
    check_taps(base + equalizer_taps, "after the restart");
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
      if (polls > 50)
        fail("the capture run never ended");
    end while (status & CAPTURE_BUSY);
    ahb_check(CAPTURE_COUNT, 32'd256, " after the capture run");
    check_capture(256, count, cal_first, resume);
    wait_compared();
    $display("calibration_stop: stop after %0d samples with %0d errors accepted, taps, capture and beats match",
             stopped_at, count);
  endtask

  task automatic calibration_enable();
    int clear_issue;
    int lowest;
    int candidates;
    int divergent;
    int tail;
    int preload_issue;
    int enable_issue;
    int enable_lowest;
    int error_end;
    int index;
    int base;
    int preload_done;
    int first_beat;
    int compared_before;
    logic [31:0] count;
    logic [31:0] first_error;
    prepare("calibration_enable");
    clear_issue = extra_words[0];
    lowest = extra_words[1];
    candidates = extra_words[2];
    divergent = extra_words[3];
    tail = extra_words[4];
    preload_issue = extra_words[5];
    enable_issue = extra_words[6];
    enable_lowest = extra_words[7];
    error_end = extra_words[8];
    ahb_write(CAPTURE_CONTROL, START);
    dds_end = divergent;
    start_engine();

    wait_beats(clear_issue);
    ahb_write(CONTROL, RUN);
    ahb_read(CAPTURE_COUNT, count);
    index = count - lowest;
    if (index < 0 || index >= candidates)
      fail($sformatf("CAPTURE_COUNT %0d after CAL_ENABLE cleared lies outside the vector set's %0d to %0d", count,
                     lowest, lowest + candidates - 1));
    check_status(CAPTURE_BUSY | UPDATE_PENDING, CAPTURE_BUSY, "after CAL_ENABLE cleared");
    base = 9 + equalizer_taps + index * 2 * equalizer_taps;
    check_taps(base, $sformatf("after CAL_ENABLE cleared with %0d errors accepted", count));
    for (int i = 0; i < tail; i++)
      expected_dds[divergent + i] = candidate_dds[index * tail + i];
    compare_recorded(divergent, beats < divergent + tail ? beats : divergent + tail, "before CAL_ENABLE cleared");
    dds_end = divergent + tail;
    wait_compared();

    // preload while running, then the stream follows the preloaded taps
    wait_beats(preload_issue);
    queue_clear();
    for (int k = 0; k < equalizer_taps; k++)
      queue_transfer(1'b1, TAP + 13'(4 * k), extra_words[9 + k]);
    ahb_run_okay("TAP preload while running with calibration off");
    preload_done = beats;
    // the vector set gives the flags for any mix of old and preloaded taps only up to the second start
    if (preload_done + 40 > enable_issue)
      fail($sformatf("the TAP preload ended at beat %0d, too close to the second start at %0d", preload_done,
                     enable_issue));
    check_dds = 1'b0;
    require_file(vector_path("calibration_enable", "resume"));
    $readmemh(vector_path("calibration_enable", "resume"), expected_dds, 0, enable_issue - 1);
    dds_origin = 0;
    dds_start = 0;
    dds_end = enable_issue;
    dds_from = preload_done + 24;
    compared_before = dds_compared;
    check_dds = 1'b1;

    ahb_write(CAPTURE_CONTROL, START);
    ahb_check(CAPTURE_COUNT, 32'd0, " after START while capturing");
    check_status(CAPTURE_BUSY, CAPTURE_BUSY, "after the capture restart");
    ahb_expect_error(1'b0, CAPTURE_ERROR, '0, WORD, " while capturing");
    ahb_expect_error(1'b1, CAPTURE_STIMULUS + 13'h10, 32'h1234, WORD, " while capturing");

    wait_beats(enable_issue);
    if (dds_compared - compared_before < enable_issue - preload_done - 40)
      fail($sformatf("only %0d beats compared between the preload and the second calibration run",
                     dds_compared - compared_before));
    ahb_write(CONTROL, RUN | CAL_ENABLE);
    wait_beats(enable_issue + 160);
    ahb_write(CAPTURE_CONTROL, ABORT);
    check_status(CAPTURE_BUSY, 0, "after CAPTURE_CONTROL.ABORT");
    ahb_read(CAPTURE_COUNT, count);
    if (count == 0 || count >= 256)
      fail($sformatf("CAPTURE_COUNT %0d after the abort", count));
    ahb_read(CAPTURE_ERROR, first_error);
    first_beat = -1;
    for (int b = enable_lowest; b < enable_lowest + candidates; b++)
      if (sign_extend({16'h0, cal_words[b - cal_first][15:0]}, 16) === first_error)
        first_beat = b;
    if (first_beat < 0)
      fail($sformatf("the first captured error %08h belongs to no beat within the vector set's range", first_error));
    check_capture(count, count, first_beat, 0);

    wait_beats(error_end + 12);
    check_taps(base - index * 2 * equalizer_taps + (first_beat - enable_lowest) * 2 * equalizer_taps + equalizer_taps,
               $sformatf("after the second calibration run from beat %0d", first_beat));
    $display("calibration_enable: %0d errors before the clear, second run from beat %0d, %0d entries captured",
             lowest + index, first_beat, count);
  endtask

  task automatic test_calibration();
    calibration_closed("calibration_l5");
    calibration_closed("calibration_l23");
    calibration_stop();
    calibration_enable();
  endtask

  // saturation and extremes
  task automatic test_saturation();
    string names [0:6] = '{"saturation_sign", "saturation_preload", "saturation_overshoot", "saturation_extremes",
                           "saturation_step1", "saturation_step2", "saturation_step3"};
    foreach (names[i])
      run_scenario(names[i]);
  endtask

  // PM mode
  task automatic running_sum_check(input bit need_clip);
    longint sum;
    longint previous;
    longint target;
    longint difference;
    longint sent;
    longint expected;
    int clipped;
    sum = 0;
    clipped = 0;
    for (int q = 0; q < params[P_SDM_COUNT]; q++) begin
      target = longint'($signed(aux_words[q][23:0]));
      sent = longint'($signed(observed_sdm[q]));
      difference = target - sum;
      expected = difference > 8388607 ? 8388607 : difference < -8388608 ? -8388608 : difference;
      if (expected != difference)
        clipped++;
      if (sent != expected)
        fail($sformatf("sigma-delta sample %0d sent %0d, the running sum %0d must move toward the low band %0d",
                       q, sent, sum, target));
      previous = sum;
      sum += sent;
      if (sum < (previous < target ? previous : target) || sum > (previous > target ? previous : target))
        fail($sformatf("running sum %0d left the range between %0d and %0d at sample %0d", sum, previous, target, q));
    end
    if (need_clip && clipped == 0)
      fail("no difference was clipped, so the catch-up is not exercised");
    $display("%s: running sum follows the low band over %0d samples, %0d clipped differences caught up", scenario,
             params[P_SDM_COUNT], clipped);
  endtask

  task automatic test_pm_mode();
    run_scenario("pm_square", 1'b0);
    running_sum_check(extra_words[0] != 0);
    run_scenario("pm_sine", 1'b0);
    running_sum_check(1'b0);
  endtask

  // registers and windows
  task automatic check_register_patterns(input logic [12:0] address, input int width, input bit signed_field);
    logic [31:0] values [0:6];
    logic [31:0] expected;
    values = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h12345678, 32'h0, 32'h0};
    values[5] = 32'h1 << (width - 1);
    values[6] = (32'h1 << (width - 1)) - 1;
    foreach (values[i]) begin
      expected = signed_field ? sign_extend(values[i], width) : (width >= 32 ? values[i] : values[i] & ((32'h1 << width) - 1));
      ahb_write(address, values[i]);
      ahb_check(address, expected, $sformatf(" after writing %08h", values[i]));
    end
  endtask

  task automatic check_values(input logic [12:0] address, input int count, input logic [31:0] values [0:4]);
    for (int i = 0; i < count; i++) begin
      ahb_write(address, values[i]);
      ahb_check(address, values[i], $sformatf(" after writing %08h", values[i]));
    end
  endtask

  task automatic write_window(input logic [12:0] base, input int salt);
    queue_clear();
    for (int i = 0; i < 256; i++)
      queue_transfer(1'b1, base + 13'(4 * i), pattern(i, salt));
    ahb_run_okay($sformatf("window %04h write", base));
  endtask

  task automatic read_window(input logic [12:0] base, input int salt);
    queue_clear();
    for (int i = 0; i < 256; i++)
      queue_transfer(1'b0, base + 13'(4 * i), '0);
    ahb_run_okay($sformatf("window %04h read", base));
    for (int i = 0; i < 256; i++)
      if (result_data[i] !== pattern(i, salt))
        fail($sformatf("window %04h word %0d reads %08h, expected %08h", base, i, result_data[i], pattern(i, salt)));
    queue_clear();
    for (int i = 0; i < 16; i++)
      queue_transfer(1'b1, base + 13'(4 * (i * 17 % 256)), ~pattern(i * 17 % 256, salt));
    for (int i = 0; i < 16; i++)
      queue_transfer(1'b0, base + 13'(4 * (i * 17 % 256)), '0);
    ahb_run_okay($sformatf("window %04h inverted words", base));
    for (int i = 0; i < 16; i++)
      if (result_data[16 + i] !== ~pattern(i * 17 % 256, salt))
        fail($sformatf("window %04h word %0d reads %08h, expected %08h", base, i * 17 % 256, result_data[16 + i],
                       ~pattern(i * 17 % 256, salt)));
  endtask

  task automatic idle_probe(input logic [1:0] trans);
    @(negedge fabric_clk);
    master_select = 1'b1;
    master_trans = trans;
    master_address = CONTROL;
    master_write = 1'b1;
    master_size = WORD;
    @(negedge fabric_clk);
    master_wdata = 32'h0000000E;
    master_idle();
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("%s transfer did not get a zero-wait OKAY", trans == IDLE ? "IDLE" : "BUSY"));
    @(negedge fabric_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("bus not idle after an IDLE or BUSY transfer");
  endtask

  task automatic match_candidates(input int window);
    int offset;
    int first_sample;
    int count;
    int low;
    int high;
    int sdm_low;
    int sdm_high;
    int dds_base;
    int sdm_base;
    int found;
    int best;
    int best_score;
    int score;
    offset = 1 + 11 * window;
    first_sample = extra_words[offset + 1];
    count = extra_words[offset + 2];
    low = extra_words[offset + 3];
    high = extra_words[offset + 4];
    sdm_low = extra_words[offset + 5];
    sdm_high = extra_words[offset + 6];
    dds_base = extra_words[offset + 7];
    sdm_base = extra_words[offset + 8];
    wait_beats(high + 2);
    wait (sdm_samples > sdm_high);
    found = -1;
    best = 0;
    best_score = -1;
    for (int c = 0; c < count; c++) begin
      score = 0;
      for (int j = low; j < high; j++)
        if (observed_dds[j] === candidate_dds[dds_base + c * (high - low) + j - low])
          score++;
      for (int q = sdm_low; q < sdm_high; q++)
        if (observed_sdm[q] === candidate_sdm[sdm_base + c * (sdm_high - sdm_low) + q - sdm_low])
          score++;
      if (score == high - low + sdm_high - sdm_low && found < 0)
        found = c;
      if (score > best_score) begin
        best = c;
        best_score = score;
      end
    end
    if (found < 0) begin
      for (int j = low; j < high; j++)
        if (observed_dds[j] !== candidate_dds[dds_base + best * (high - low) + j - low])
          fail($sformatf("write of %04h while running: beats %0d to %0d fit no single switching sample, closest is sample %0d, which differs at beat %0d with %s, expected %s",
                         extra_words[offset + 9], low, high - 1, first_sample + best, j, beat_text(observed_dds[j]),
                         beat_text(candidate_dds[dds_base + best * (high - low) + j - low])));
      fail($sformatf("write of %04h while running: sigma-delta samples fit no single switching sample",
                     extra_words[offset + 9]));
    end
    dds_compared += high - low;
    sdm_compared += sdm_high - sdm_low;
    $display("registers_swap: write of %04h while running took effect at sample %0d", extra_words[offset + 9],
             first_sample + found);
  endtask

  // PHASE reads back the phase of the next sample, so while running it is P_N for some N near the beat count
  task automatic check_running_phase();
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] value;
    int found;
    phase = 0;
    frequency = 0;
    for (int i = 0; i < params[P_SETUP_COUNT]; i++) begin
      if (setup_words[2 * i][12:0] == PHASE)
        phase = setup_words[2 * i + 1];
      if (setup_words[2 * i][12:0] == FREQUENCY)
        frequency = setup_words[2 * i + 1];
    end
    ahb_read(PHASE, value);
    found = -1;
    for (int n = beats - 60; n < beats + 20; n++)
      if (phase + 32'(n) * frequency == value)
        found = n;
    if (found < 0)
      fail($sformatf("PHASE reads %08h while running, which is no P_N near sample %0d", value, beats));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] five [0:4];
    int windows;
    int offset;

    // reset values
    core_reset();
    wait_flag_clear_quiet();
    ahb_check(ID, ID_VALUE);
    ahb_check(CONTROL, 32'h0);
    ahb_check(STATUS, 32'h0);
    ahb_check(FREQUENCY, 32'h0);
    ahb_check(PHASE, 32'h0);
    ahb_check(DEVIATION, 32'h0);
    ahb_check(AM_DEPTH, 32'h0);
    ahb_check(AM_CARRIER, 32'h0001FFFF);
    ahb_check(OUTPUT_SHIFT, 32'h0);
    ahb_check(DELAY, 32'd8);
    ahb_check(CAL_LATENCY, 32'h0);
    ahb_check(CAL_STEP, 32'd8);
    ahb_check(CAPTURE_CONTROL, 32'h0);
    ahb_check(CAPTURE_COUNT, 32'h0);
    ahb_check(CONFIG, 32'(equalizer_taps) | 32'(reference) << 4);
    for (int k = 0; k < 4; k++)
      ahb_check(XOVER_COEFF + 13'(4 * k), 32'h0);
    for (int k = 0; k < equalizer_taps; k++)
      ahb_check(TAP + 13'(4 * k), k == reference ? 32'h0007FFFC : 32'h0);

    // read and write every register
    begin
      logic [12:0] addresses [0:16];
      int widths [0:16];
      bit signed_fields [0:16];
      int count;
      addresses[0:6] = '{FREQUENCY, PHASE, DEVIATION, AM_DEPTH, AM_CARRIER, CAL_LATENCY, CAL_STEP};
      widths[0:6] = '{32, 32, 18, 18, 18, 5, 4};
      signed_fields[0:6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
      count = 7;
      for (int k = 0; k < 4; k++) begin
        addresses[count] = XOVER_COEFF + 13'(4 * k);
        widths[count] = 18;
        signed_fields[count] = 1'b1;
        count++;
      end
      for (int k = 0; k < equalizer_taps; k++) begin
        addresses[count] = TAP + 13'(4 * k);
        widths[count] = 20;
        signed_fields[count] = 1'b1;
        count++;
      end
      for (int i = 0; i < count; i++)
        check_register_patterns(addresses[i], widths[i], signed_fields[i]);
    end
    five = '{32'd14, 32'd0, 32'd5, 32'd10, 32'd1};
    check_values(OUTPUT_SHIFT, 5, five);
    five = '{32'd512, 32'd8, 32'd341, 32'd170, 32'd511};
    check_values(DELAY, 5, five);
    five = '{32'h2, 32'h4, 32'h8, 32'hE, 32'h0};
    check_values(CONTROL, 5, five);
    ahb_write(CONTROL, 32'hFFFFFFF0);
    ahb_check(CONTROL, 32'h0, " after writing FFFFFFF0");

    // SRAM windows, every pair written before either is read to catch writes that land in both
    write_window(TABLE1, 5);
    ahb_write(CONTROL, TABLE_SELECT);
    write_window(TABLE0, 6);
    read_window(TABLE0, 6);
    ahb_write(CONTROL, 0);
    read_window(TABLE1, 5);
    write_window(CAPTURE_ERROR, 7);
    write_window(CAPTURE_STIMULUS, 8);
    read_window(CAPTURE_ERROR, 7);
    read_window(CAPTURE_STIMULUS, 8);
    loaded_table[0] = 0;
    loaded_table[1] = 0;

    // transfer sizes and alignment
    ahb_write(DEVIATION, 32'h00012345);
    for (int size = 0; size < 8; size++)
      if (size != WORD) begin
        ahb_expect_error(1'b1, DEVIATION, 32'h0001FFFF, 3'(size), " with a size other than a word");
        ahb_expect_error(1'b0, DEVIATION, '0, 3'(size), " with a size other than a word");
        ahb_expect_error(1'b1, TABLE1 + 13'h20, 32'hFFFFFFFF, 3'(size), " with a size other than a word");
      end
    for (int low = 1; low < 4; low++) begin
      ahb_expect_error(1'b1, DEVIATION + 13'(low), 32'h0001FFFF, WORD, " unaligned");
      ahb_expect_error(1'b0, DEVIATION + 13'(low), '0, WORD, " unaligned");
      ahb_expect_error(1'b1, TABLE1 + 13'h20 + 13'(low), 32'hFFFFFFFF, WORD, " unaligned");
    end
    ahb_check(DEVIATION, 32'h00012345, " after refused writes");
    ahb_check(TABLE1 + 13'h20, pattern(8, 5), " after refused writes");

    // unmapped and read-only addresses
    begin
      logic [12:0] unmapped [0:8] = '{13'h103C, 13'h1050, 13'h1060, 13'h107C, 13'h10A0, 13'h10C0, 13'h1100, 13'h1800,
                                     13'h1FFC};
      foreach (unmapped[i]) begin
        ahb_expect_error(1'b1, unmapped[i], 32'hFFFFFFFF, WORD, " to an unmapped address");
        ahb_expect_error(1'b0, unmapped[i], '0, WORD, " to an unmapped address");
      end
    end
    for (int k = equalizer_taps; k < 8; k++) begin
      ahb_expect_error(1'b1, TAP + 13'(4 * k), 32'h1, WORD, " to a TAP beyond EQUALIZER_TAPS");
      ahb_expect_error(1'b0, TAP + 13'(4 * k), '0, WORD, " to a TAP beyond EQUALIZER_TAPS");
    end
    ahb_expect_error(1'b1, ID, 32'h0, WORD, " to a read-only register");
    ahb_expect_error(1'b1, STATUS, 32'hF, WORD, " to a read-only register");
    ahb_expect_error(1'b1, CAPTURE_COUNT, 32'h55, WORD, " to a read-only register");
    ahb_expect_error(1'b1, CONFIG, 32'h0, WORD, " to a read-only register");
    ahb_check(ID, ID_VALUE, " after a refused write");
    ahb_check(STATUS, 32'h0, " after a refused write");
    ahb_check(CAPTURE_COUNT, 32'h0, " after a refused write");
    ahb_check(CONFIG, 32'(equalizer_taps) | 32'(reference) << 4, " after a refused write");

    // range checks
    ahb_write(DELAY, 32'd100);
    ahb_write(OUTPUT_SHIFT, 32'd3);
    ahb_expect_error(1'b1, DELAY, 32'd7, WORD, " below the range");
    ahb_expect_error(1'b1, DELAY, 32'd0, WORD, " below the range");
    ahb_expect_error(1'b1, DELAY, 32'd513, WORD, " above the range");
    ahb_expect_error(1'b1, DELAY, 32'd1023, WORD, " above the range");
    ahb_expect_error(1'b1, OUTPUT_SHIFT, 32'd15, WORD, " above the range");
    ahb_check(DELAY, 32'd100, " after refused writes");
    ahb_check(OUTPUT_SHIFT, 32'd3, " after refused writes");

    // active table
    ahb_write(TABLE1 + 13'h40, 32'hCAFE0001);
    ahb_expect_error(1'b0, TABLE0 + 13'h40, '0, WORD, " to the active table");
    ahb_expect_error(1'b1, TABLE0 + 13'h40, 32'hDEAD0000, WORD, " to the active table");
    ahb_write(CONTROL, TABLE_SELECT);
    ahb_expect_error(1'b1, TABLE1 + 13'h40, 32'hDEAD0001, WORD, " to the active table");
    ahb_check(TABLE0 + 13'h40, pattern(16, 6), " after a refused write");
    ahb_write(CONTROL, 0);
    ahb_check(TABLE1 + 13'h40, 32'hCAFE0001, " after a refused write");

    // capture windows while busy
    ahb_write(CAPTURE_ERROR + 13'h8, 32'h00000123);
    ahb_write(CAPTURE_CONTROL, START);
    check_status(CAPTURE_BUSY, CAPTURE_BUSY, "after START");
    ahb_expect_error(1'b0, CAPTURE_ERROR + 13'h8, '0, WORD, " while capturing");
    ahb_expect_error(1'b1, CAPTURE_ERROR + 13'h8, 32'hFFFF0000, WORD, " while capturing");
    ahb_expect_error(1'b0, CAPTURE_STIMULUS, '0, WORD, " while capturing");
    ahb_check(CAPTURE_CONTROL, 32'h0, " while capturing");
    ahb_write(CAPTURE_CONTROL, ABORT);
    check_status(CAPTURE_BUSY, 0, "after ABORT");
    ahb_check(CAPTURE_ERROR + 13'h8, 32'h00000123, " after refused writes");
    ahb_check(CAPTURE_COUNT, 32'h0, " after an abort with no errors");

    // TAP writes while calibrating
    ahb_write(TAP, 32'h00012345);
    ahb_write(CONTROL, CAL_ENABLE);
    ahb_expect_error(1'b1, TAP, 32'h00054321, WORD, " while CAL_ENABLE is set");
    ahb_check(TAP, 32'h00012345, " after a refused write");
    ahb_write(CONTROL, 0);

    // IDLE, BUSY, bursts and back-to-back transfers
    idle_probe(IDLE);
    idle_probe(BUSY);
    ahb_check(CONTROL, 32'h0, " after IDLE and BUSY transfers");
    master_burst = 3'b011;
    gap_trans = BUSY;
    pipelined = 1'b0;
    queue_clear();
    for (int k = 0; k < 4; k++)
      queue_transfer(1'b1, XOVER_COEFF + 13'(4 * k), 32'(1000 * (k + 1)), WORD, k == 0 ? NONSEQ : SEQ);
    ahb_run_okay("INCR4 burst with BUSY beats");
    pipelined = 1'b1;
    gap_trans = IDLE;
    queue_clear();
    for (int k = 0; k < 4; k++)
      queue_transfer(1'b0, XOVER_COEFF + 13'(4 * k), '0, WORD, k == 0 ? NONSEQ : SEQ);
    ahb_run_okay("INCR4 burst read");
    master_burst = 3'b000;
    for (int k = 0; k < 4; k++)
      if (result_data[k] !== 32'(1000 * (k + 1)))
        fail($sformatf("burst beat %0d read %08h", k, result_data[k]));
    queue_clear();
    queue_transfer(1'b1, FREQUENCY, 32'h01010101);
    queue_transfer(1'b1, ID, 32'h0);
    queue_transfer(1'b1, PHASE, 32'h02020202);
    queue_transfer(1'b0, 13'h1050, '0);
    queue_transfer(1'b0, FREQUENCY, '0);
    ahb_run();
    if (result_response[0] != OKAY || result_response[1] != ERROR || result_response[2] != OKAY ||
        result_response[3] != ERROR || result_response[4] != OKAY || result_data[4] !== 32'h01010101)
      fail("back-to-back transfers around ERROR responses went wrong");
    ahb_check(PHASE, 32'h02020202, " after back-to-back transfers");

    // collisions with the running engine
    prepare("registers_swap");
    cal_noise = 1'b1;
    windows = extra_words[0];
    for (int w = 0; w < windows; w++) begin
      offset = 1 + 11 * w;
      skip_low[w] = extra_words[offset + 3];
      skip_high[w] = extra_words[offset + 4];
      sdm_skip_low[w] = extra_words[offset + 5];
      sdm_skip_high[w] = extra_words[offset + 6];
    end
    require_file($sformatf("%s/table_%08h.hex", vector_directory, params[P_TABLE0]));
    $readmemh($sformatf("%s/table_%08h.hex", vector_directory, params[P_TABLE0]), table_words);
    start_engine();
    for (int w = 0; w < windows; w++) begin
      offset = 1 + 11 * w;
      wait_beats(extra_words[offset]);
      ahb_write(extra_words[offset + 9][12:0], extra_words[offset + 10]);
      if (w == 0) begin
        ahb_check(TABLE0 + 13'h14, table_words[5], " right after the table swap");
        ahb_expect_error(1'b0, TABLE1 + 13'h14, '0, WORD, " to the table just made active");
        ahb_expect_error(1'b1, TABLE1 + 13'h14, 32'hDEADBEEF, WORD, " to the table just made active");
      end
      match_candidates(w);
    end

    // refused writes leave the running stream untouched
    ahb_expect_error(1'b1, PHASE, 32'h12345678, WORD, " while running");
    ahb_expect_error(1'b1, DELAY, 32'd64, WORD, " while running");
    ahb_expect_error(1'b1, DELAY, 32'd600, WORD, " above the range");
    ahb_expect_error(1'b1, OUTPUT_SHIFT, 32'd15, WORD, " above the range");
    ahb_expect_error(1'b1, TABLE1 + 13'h80, 32'hDEADBEEF, WORD, " to the active table");
    ahb_expect_error(1'b1, CONFIG, 32'h0, WORD, " to a read-only register");
    check_running_phase();
    ahb_check(DELAY, 32'd8, " after a refused write while running");
    wait_compared();
    ahb_write(DEVIATION, 32'h00001000);
    ahb_check(DEVIATION, 32'h00001000, " written while running");
    ahb_write(CONTROL, TABLE_SELECT);
    ahb_write(CONTROL, 0);
    require_file($sformatf("%s/table_%08h.hex", vector_directory, params[P_TABLE1]));
    $readmemh($sformatf("%s/table_%08h.hex", vector_directory, params[P_TABLE1]), table_words);
    ahb_check(TABLE1 + 13'h14, table_words[5], " after a refused write while it was active");
    ahb_check(TABLE1 + 13'h80, table_words[32], " after a refused write while it was active");
    $display("registers: every register, window and refusal rule checked, %0d beats matched", dds_compared);
  endtask

  // stop and start
  task automatic stop_pattern();
    int runs [0:15] = '{0, 1, 5, 17, 40, 120, 3, 250, 0, 9, 64, 0, 2, 33, 180, 7};
    int gaps [0:15] = '{0, 3, 0, 12, 1, 25, 0, 5, 2, 0, 8, 40, 0, 1, 3, 0};
    int stopped_at;
    int cycles;
    prepare("stop_pattern");
    cal_noise = 1'b1;
    start_engine();
    cycles = 0;
    while (beats < params[P_DDS_COUNT] - 600) begin
      for (int i = 0; i < 16 && beats < params[P_DDS_COUNT] - 600; i++) begin
        if (runs[i] > 0)
          wait_beats(beats + runs[i]);
        ahb_write(CONTROL, 32'h0);
        if (i % 4 == 1) begin
          wait_stopped(stopped_at);
          check_status(SOURCE_BUSY, 0, "after the front end emptied");
        end
        repeat (gaps[i]) @(negedge fabric_clk);
        ahb_write(CONTROL, RUN);
        if (i % 5 == 2)
          ahb_write(CONTROL, RUN);
        cycles++;
      end
    end
    wait_compared();
    $display("stop_pattern: %0d stops, %0d beats and %0d sigma-delta samples match the continuous stream", cycles,
             dds_compared, sdm_compared);
  endtask

  task automatic stop_events(input bit early = 1'b0);
    int events;
    int first_length;
    int first_sdm;
    int offset;
    int stopped_at;
    int previous_stop;
    int previous_window;
    int write_count;
    int write_offset;
    int shift;
    int expected_sdm_count;
    bit delay_written;
    string when;
    logic [31:0] control;
    when = "while stopped";
    if (early)
      when = "right behind the stop";
    prepare("stop_events");
    cal_noise = 1'b1;
    events = extra_words[0];
    first_length = extra_words[1];
    first_sdm = extra_words[2];
    dds_end = first_length;
    dds_tail = TAIL_HOLD;
    sdm_end = first_sdm;
    sdm_tail = TAIL_HOLD;
    control = params[P_CONTROL] & ~RUN;
    start_engine();
    previous_stop = 0;
    previous_window = first_length;
    for (int e = 0; e < events; e++) begin
      offset = 3 + e * 14;
      write_count = extra_words[offset + 1];
      write_offset = extra_words[offset + 2];
      wait_beats(previous_stop + previous_window + 16);

      // early writes follow the stop back to back, while the front end may still be emptying
      queue_clear();
      queue_transfer(1'b1, CONTROL, control);
      if (early)
        for (int i = 0; i < write_count; i++)
          queue_transfer(1'b1, aux_words[2 * (write_offset + i)][12:0], aux_words[2 * (write_offset + i) + 1]);
      ahb_run_okay($sformatf("stop with register writes %s", when));
      wait_stopped(stopped_at);
      shift = stopped_at % 4;
      expected_sdm_count = stopped_at >= 9 ? (stopped_at - 9) / 4 + 1 : 0;
      if (sdm_samples != expected_sdm_count)
        fail($sformatf("%0d sigma-delta samples after %0d beats, expected %0d", sdm_samples, stopped_at,
                       expected_sdm_count));
      check_status(SOURCE_BUSY, 0, "while stopped");
      delay_written = 1'b0;
      for (int i = 0; i < write_count; i++) begin
        if (!early)
          ahb_write(aux_words[2 * (write_offset + i)][12:0], aux_words[2 * (write_offset + i) + 1]);
        if (aux_words[2 * (write_offset + i)][12:0] == DELAY)
          delay_written = 1'b1;
      end
      if (delay_written)
        check_status(DELAY_FILLED, 0, "after a DELAY write");
      else
        check_status(DELAY_FILLED, DELAY_FILLED, "long after the last DELAY write");
      control = extra_words[offset + 3];
      dds_origin = stopped_at;
      dds_start = extra_words[offset + 4];
      dds_end = dds_start + extra_words[offset + 5];
      sdm_origin = sdm_samples;
      sdm_start = extra_words[3 + events * 14 + shift] + extra_words[offset + 6 + 2 * shift];
      sdm_end = sdm_start + extra_words[offset + 7 + 2 * shift];
      if (e == events - 1) begin
        dds_tail = TAIL_NONE;
        sdm_tail = TAIL_NONE;
      end
      ahb_write(CONTROL, control | RUN);
      previous_stop = stopped_at;
      previous_window = extra_words[offset + 5];
    end
    wait_beats(previous_stop + previous_window + 16);
    $display("stop_events: %0d register sets written %s, every beat after each score", events, when);
  endtask

  task automatic test_stop_start();
    stop_pattern();
    stop_events();
  endtask

  // TAP writes against updates in flight
  task automatic test_tap_pending();
    logic [31:0] control;
    logic [31:0] value;
    int tap;
    prepare("workload");
    control = params[P_CONTROL];
    start_engine();
    wait_beats(cal_first + 100);

    // errors every beat keep an update in flight, so each write meets one
    for (int k = 0; k < equalizer_taps; k++) begin
      value = sign_extend(32'h0005A5A5 ^ 32'(k * 32'h1111), 20);
      queue_clear();
      queue_transfer(1'b0, STATUS, '0);
      queue_transfer(1'b1, TAP + 13'(4 * k), value);
      queue_transfer(1'b0, STATUS, '0);
      queue_transfer(1'b0, TAP + 13'(4 * k), '0);
      ahb_run();
      if (result_response[0] != OKAY || !(result_data[0] & UPDATE_PENDING) || result_response[2] != OKAY ||
          !(result_data[2] & UPDATE_PENDING))
        fail($sformatf("STATUS around the TAP%0d write reads %08h and %08h, expected UPDATE_PENDING in both", k,
                       result_data[0], result_data[2]));
      if (result_response[1] != ERROR)
        fail($sformatf("write of TAP%0d with an update in flight got %s, expected ERROR", k,
                       response_text(result_response[1])));
      if (result_response[3] != OKAY)
        fail($sformatf("read of TAP%0d with an update in flight got %s, expected OKAY", k,
                       response_text(result_response[3])));
    end

    // the refused writes must leave the taps and the stream on the model's course
    run_checkpoints();
    wait_compared();

    // a TAP write right behind the write that clears CAL_ENABLE lands after the last update
    taps_unmodeled = 1'b1;
    cal_flood = 1'b1;
    for (int i = 0; i < 4 * equalizer_taps; i++) begin
      tap = i % equalizer_taps;
      value = sign_extend($urandom, 20);
      repeat (12 + i % 3) @(negedge core_clk);
      queue_clear();
      queue_transfer(1'b0, STATUS, '0);
      queue_transfer(1'b1, CONTROL, control & ~CAL_ENABLE);
      queue_transfer(1'b1, TAP + 13'(4 * tap), value);
      queue_transfer(1'b0, STATUS, '0);
      queue_transfer(1'b0, TAP + 13'(4 * tap), '0);
      queue_transfer(1'b1, CONTROL, control);
      ahb_run_okay($sformatf("TAP%0d write behind the CAL_ENABLE clear", tap));
      if (!(result_data[0] & UPDATE_PENDING))
        fail($sformatf("STATUS reads %08h before the CAL_ENABLE clear, expected UPDATE_PENDING", result_data[0]));
      if (result_data[3] & UPDATE_PENDING)
        fail($sformatf("STATUS reads %08h after the CAL_ENABLE clear and a TAP write", result_data[3]));
      if (result_data[4] !== value)
        fail($sformatf("TAP%0d reads %08h after it was written with %08h behind the CAL_ENABLE clear", tap,
                       result_data[4], value));
    end
    cal_flood = 1'b0;
    $display("tap_pending: %0d refused TAP writes with updates in flight, %0d writes behind a CAL_ENABLE clear",
             equalizer_taps, 4 * equalizer_taps);
  endtask

  // requests that meet on one resource
  task automatic test_meetings();
    logic [12:0] inactive;
    logic [12:0] address;
    logic [31:0] last_word;
    logic [31:0] count;
    int polls;
    int first_beat;
    bit match;
    prepare("workload");
    inactive = (params[P_CONTROL] & TABLE_SELECT) ? TABLE0 : TABLE1;
    start_engine();
    wait_beats(200);

    // inactive table while the NCO reads the active one
    queue_clear();
    for (int i = 0; i < 32; i++)
      queue_transfer(1'b1, inactive + 13'(4 * ((37 * i + 11) % 256)), pattern(i, 9));
    for (int i = 0; i < 32; i++)
      queue_transfer(1'b0, inactive + 13'(4 * ((37 * i + 11) % 256)), '0);
    ahb_run_okay("inactive table while running");
    for (int i = 0; i < 32; i++)
      if (result_data[32 + i] !== pattern(i, 9))
        fail($sformatf("inactive table word %0d reads %08h while running, expected %08h", (37 * i + 11) % 256,
                       result_data[32 + i], pattern(i, 9)));

    // capture run against reads of its SRAMs, the last word read right after the run ends
    ahb_write(CAPTURE_CONTROL, START);
    count = 0;
    polls = 0;
    forever begin
      queue_clear();
      queue_transfer(1'b0, STATUS, '0);
      queue_transfer(1'b0, CAPTURE_ERROR + 13'(4 * 255), '0);
      queue_transfer(1'b0, CAPTURE_COUNT, '0);
      ahb_run();
      if (result_response[0] != OKAY || result_response[2] != OKAY)
        fail("STATUS or CAPTURE_COUNT refused during a capture run");
      if (result_data[2] < count || result_data[2] > 256)
        fail($sformatf("CAPTURE_COUNT reads %0d after %0d", result_data[2], count));
      count = result_data[2];
      if (result_response[1] == OKAY) begin
        if (result_data[0] & CAPTURE_BUSY)
          fail("capture word 255 read OKAY although STATUS had just shown CAPTURE_BUSY");
        last_word = result_data[1];
        break;
      end
      if (!(result_data[0] & CAPTURE_BUSY))
        fail("capture word 255 refused after STATUS had shown the run ended");
      polls++;
      if (polls > 100)
        fail("the capture run never ended");
    end
    if (count != 256)
      fail($sformatf("CAPTURE_COUNT reads %0d at the end of the run", count));

    queue_clear();
    for (int i = 0; i < 8; i++)
      queue_transfer(1'b0, CAPTURE_ERROR + 13'(4 * i), '0);
    for (int i = 248; i < 255; i++)
      queue_transfer(1'b0, CAPTURE_ERROR + 13'(4 * i), '0);
    ahb_run_okay("capture error words");
    result_data[15] = last_word;
    first_beat = -1;
    for (int b = cal_first; b + 256 <= cal_first + cal_count && first_beat < 0; b++) begin
      match = 1'b1;
      for (int i = 0; i < 16; i++)
        if (result_data[i] !== sign_extend({16'h0, cal_words[b + (i < 8 ? i : 240 + i) - cal_first][15:0]}, 16))
          match = 1'b0;
      if (match)
        first_beat = b;
    end
    if (first_beat < 0)
      fail("the capture error window holds no run of 256 consecutive errors");

    // ABORT with no run open
    ahb_write(CAPTURE_CONTROL, ABORT);
    check_status(CAPTURE_BUSY, 0, "after ABORT with no run open");
    ahb_check(CAPTURE_COUNT, 32'd256, " after ABORT with no run open");
    ahb_check(CAPTURE_ERROR + 13'(4 * 255), last_word, " after ABORT with no run open");

    run_checkpoints();
    wait_compared();
    $display("meetings: inactive table, capture from beat %0d and stream match", first_beat);

    stop_events(1'b1);
  endtask

  // saturation flags
  localparam int STEP_READ = 0;
  localparam int STEP_CLEAR = 1;

  task automatic check_flags(input logic [31:0] expected, input string what);
    check_status(SATURATION_FLAGS, expected, what);
  endtask

  function automatic logic [31:0] setup_value(input logic [12:0] address);
    for (int i = 0; i < params[P_SETUP_COUNT]; i++)
      if (setup_words[2 * i][12:0] == address)
        return setup_words[2 * i + 1];
    fail($sformatf("%s sets no register at %04h", scenario, address));
    return '0;
  endfunction

  // steps in extra: count, then a beat, a kind and the flags a read must return
  task automatic flag_steps(input string name);
    int count;
    int beat;
    logic [31:0] value;
    prepare(name);
    start_engine();
    count = extra_words[0];
    for (int i = 0; i < count; i++) begin
      beat = extra_words[1 + 3 * i];
      wait_beats(beat);
      if (extra_words[2 + 3 * i] == STEP_CLEAR) begin
        ahb_write(CONTROL, params[P_CONTROL] | CLEAR_SATURATION, " clearing the saturation flags");
      end else begin
        ahb_read(STATUS, value);
        if ((value & SATURATION_FLAGS) !== extra_words[3 + 3 * i] << 4)
          fail($sformatf("%s: STATUS reads %08h at beat %0d, the step expects flags %0d", name, value, beat,
                         extra_words[3 + 3 * i]));
      end
    end
    wait_compared();
    $display("%s: %0d flag steps, %0d beats and %0d sigma-delta samples match", name, count, dds_compared,
             sdm_compared);
  endtask

  task automatic test_flags();
    string names [0:3] = '{"flags_fm", "flags_pm", "flags_am", "flags_equalizer"};
    foreach (names[i])
      flag_steps(names[i]);
    $display("flags: %0d STATUS reads and %0d clears held to the model", flag_reads, flag_clears);
  endtask

  // writes that must leave the flags alone, made while stopped and undone before the next start
  task automatic writes_beside_clear();
    logic [12:0] refused [0:5] = '{ID, STATUS, 13'h1104, 13'h1204, 13'h1404, 13'h1804};
    logic [31:0] value;
    ahb_write(CONTROL, 32'h0, " without CLEAR_SATURATION");
    ahb_write(FREQUENCY, CLEAR_SATURATION);
    ahb_read(CONTROL, value);
    ahb_write(FREQUENCY, setup_value(FREQUENCY));
    ahb_write(DEVIATION, CLEAR_SATURATION);
    ahb_write(DEVIATION, setup_value(DEVIATION));
    ahb_write(XOVER_COEFF + 13'h4, CLEAR_SATURATION);
    ahb_write(XOVER_COEFF + 13'h4, setup_value(XOVER_COEFF + 13'h4));
    ahb_write(TAP + 13'h4, CLEAR_SATURATION);
    ahb_write(TAP + 13'h4, setup_value(TAP + 13'h4));
    foreach (refused[i])
      ahb_expect_error(1'b1, refused[i], CLEAR_SATURATION, WORD, " beside CONTROL");
    ahb_expect_error(1'b1, TABLE0 + 13'h4, CLEAR_SATURATION, WORD, " to the active table");
    ahb_write(TABLE1 + 13'h4, CLEAR_SATURATION);
    loaded_table[1] = 0;
    ahb_write(CAPTURE_ERROR + 13'h4, CLEAR_SATURATION);
  endtask

  task automatic flags_stale();
    int stopped_at;
    prepare("flags_stale");
    start_engine();
    wait_beats(300);
    check_flags(SATURATION_FLAGS, "with every beat clamped");

    // the stopped pipeline keeps clamping values, which must not set a flag again
    ahb_write(CONTROL, 32'h0);
    wait_stopped(stopped_at);
    check_flags(SATURATION_FLAGS, "after the stop");
    ahb_write(CONTROL, CLEAR_SATURATION, " clearing while stopped");
    ahb_check(CONTROL, 32'h0, " after the clear");
    check_flags(0, "after a clear while stopped");
    #3000.0;
    check_flags(0, "3 us after a clear while stopped");
    if (beats != stopped_at)
      fail("beats delivered while stopped");

    ahb_write(CONTROL, RUN);
    wait_beats(beats + 200);
    check_flags(SATURATION_FLAGS, "after the restart");
    ahb_write(CONTROL, 32'h0);
    wait_stopped(stopped_at);
    writes_beside_clear();
    check_flags(SATURATION_FLAGS, "after writes beside CONTROL.CLEAR_SATURATION");

    // with a clamp in every cycle the clear always meets one
    ahb_write(CONTROL, RUN);
    wait_beats(beats + 100);
    ahb_write(CONTROL, RUN | CLEAR_SATURATION, " clearing while every beat clamps");
    wait_beats(beats + 8);
    check_flags(SATURATION_FLAGS, "after a clear with clamps on every beat");
    ahb_write(CONTROL, 32'h0);
    wait_stopped(stopped_at);

    fabric_reset_pulse(33.3);
    check_flags(SATURATION_FLAGS, "after a fabric reset alone");
    ahb_write(DELAY, 32'd16 | CLEAR_SATURATION);
    check_flags(SATURATION_FLAGS, "after a DELAY write with bit 4 set");
    check_dds = 1'b0;
    check_sdm = 1'b0;
    core_reset();
    wait_flag_clear_quiet();
    check_flags(0, "after a core reset");
    $display("flags_stale: flags held while stopped, through a fabric reset and %0s", "writes beside CONTROL");
  endtask

  // each stop writes CLEAR_SATURATION with RUN clear, so the clear meets a beat that N fixes
  function automatic bit last_clamp(input bit equalizer, input int beat, input int stopped_at);
    return clamp_between(equalizer, beat, beat + 1) && !clamp_between(equalizer, beat + 1, stopped_at);
  endfunction

  task automatic flags_meet();
    int stopped_at;
    int deviation_met;
    int equalizer_met;
    int deviation_missed;
    int equalizer_missed;
    int attempts;
    prepare("flags_meet");
    start_engine();
    deviation_met = 0;
    equalizer_met = 0;
    deviation_missed = 0;
    equalizer_missed = 0;
    attempts = 0;
    while (deviation_met < 2 || equalizer_met < 2 || deviation_missed < 2 || equalizer_missed < 2) begin
      attempts++;
      if (attempts > 120)
        fail($sformatf("after %0d stops the clear met the last clamp %0d and %0d times, and followed it %0d and %0d times",
                       attempts, deviation_met, equalizer_met, deviation_missed, equalizer_missed));
      wait_beats(beats + 23 + (7 * attempts) % 16);
      clear_at_stop = 1'b1;
      ahb_write(CONTROL, CLEAR_SATURATION, " clearing with the stop");
      clear_at_stop = 1'b0;
      wait_stopped(stopped_at);
      flags_cleared_at_stop(stopped_at);
      check_status(0, 0, "after a stop with a clear");
      deviation_met += last_clamp(1'b0, stopped_at - 7, stopped_at);
      equalizer_met += last_clamp(1'b1, stopped_at - 8, stopped_at);
      deviation_missed += last_clamp(1'b0, stopped_at - 8, stopped_at);
      equalizer_missed += last_clamp(1'b1, stopped_at - 9, stopped_at);
      ahb_write(CONTROL, RUN);
    end
    wait_compared();
    $display("flags_meet: %0d stops, the clear met the last deviation clamp %0d times and the last equalizer clamp %0d times, and came one cycle after it %0d and %0d times",
             attempts, deviation_met, equalizer_met, deviation_missed, equalizer_missed);
  endtask

  task automatic test_flag_events();
    flags_stale();
    flags_meet();
    $display("flag_events: %0d STATUS reads and %0d clears held to the model", flag_reads, flag_clears);
  endtask

  // run selection, each run in its own process to keep the compiled functions small
  real watchdog_us = 3000.0;
  int selected = 0;
  bit finished = 1'b0;

  initial begin
    wait (selected == 1);
    test_workload();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_latency();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_resets();
    quiet_engine();
    test_core_reset_write();
    test_core_reset_double();
    test_fabric_reset_pipeline();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_calibration();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_saturation();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_pm_mode();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_registers();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_stop_start();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_tap_pending();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_meetings();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_flags();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_flag_events();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 13);
    test_core_reset_write();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 14);
    test_fabric_reset_pipeline();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 15);
    test_core_reset_double();
    finished = 1'b1;
  end

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": watchdog_us = 300.0;
      "latency": watchdog_us = 200.0;
      "resets": watchdog_us = 6000.0;
      "calibration": watchdog_us = 1000.0;
      "saturation": watchdog_us = 1000.0;
      "pm_mode": watchdog_us = 300.0;
      "registers": watchdog_us = 1500.0;
      "stop_start": watchdog_us = 700.0;
      "tap_pending": watchdog_us = 400.0;
      "meetings": watchdog_us = 700.0;
      "flags": watchdog_us = 400.0;
      "flag_events": watchdog_us = 400.0;
      "core_reset_write": watchdog_us = 1500.0;
      "fabric_reset_pipeline": watchdog_us = 400.0;
      "core_reset_double": watchdog_us = 800.0;
      default: ;
    endcase
    clear_calibration();

    #1.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #2.0;
    checker_armed = 1'b1;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_flag_clear_quiet();

    ahb_read(CONFIG, value);
    equalizer_taps = value[3:0];
    reference = value[7:4];
    if (equalizer_taps != 4 && equalizer_taps != 6 && equalizer_taps != 8)
      fail($sformatf("CONFIG reads %08h, and vector sets exist for 4, 6 and 8 taps only", value));
    if (reference != (equalizer_taps - 1) / 2 || value[31:8] != 0)
      fail($sformatf("CONFIG reads %08h, R must be floor((T - 1) / 2)", value));
    vector_directory = $sformatf("tests/cases/t%0d", equalizer_taps);

    case (test_name)
      "workload": selected = 1;
      "latency": selected = 2;
      "resets": selected = 3;
      "calibration": selected = 4;
      "saturation": selected = 5;
      "pm_mode": selected = 6;
      "registers": selected = 7;
      "stop_start": selected = 8;
      "tap_pending": selected = 9;
      "meetings": selected = 10;
      "flags": selected = 11;
      "flag_events": selected = 12;
      "core_reset_write": selected = 13;
      "fabric_reset_pipeline": selected = 14;
      "core_reset_double": selected = 15;
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait (finished);

    if (!failed) begin
      $display("%s: %0d notes", test_name, notes);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
  end

endmodule
