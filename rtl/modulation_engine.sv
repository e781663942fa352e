module modulation_engine #(
  parameter int EQUALIZER_TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [15:0] cal_error,
  input  logic        cal_valid,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // burst type and protection carry no meaning for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        test_mode,
  input  logic        scan_enable,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] dds_offset,
  output logic [15:0] dds_amplitude,
  output logic        dds_valid,
  output logic [23:0] sdm_offset,
  output logic        sdm_valid,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        fabric_rst_out_n,
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // resets
  // the synchronous copy below samples the core reset as data
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fabric_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_synchronizer u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  assign fabric_rst_out_n = fabric_reset_n;

  // The registers in front of the SRAM inputs, and the registers that feed them, take this copy of the
  // core reset at a clock edge. It comes from one flop without a clear, so all its loads see an
  // assertion at the same edge, wherever the assertion falls against the clock.
  logic core_sync_reset_n;

  always_ff @(posedge core_clk) begin
    core_sync_reset_n <= core_reset_n;
  end

  // register access
  logic        core_request;
  logic [12:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;
  logic        core_error;

  ahb_bridge u_ahb_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_sync_rst_n (core_sync_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_request    (core_request),
    .core_address    (core_address),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .core_error      (core_error)
  );

  logic                         run;
  logic                         pm_mode;
  logic                         cal_enable;
  logic                         table_select;
  logic [31:0]                  frequency;
  logic                         phase_write;
  logic [31:0]                  phase_write_data;
  logic [17:0]                  deviation_gain;
  logic [17:0]                  am_depth;
  logic [17:0]                  am_carrier;
  logic [3:0]                   output_shift;
  logic [9:0]                   delay;
  logic                         delay_restart;
  logic [4:0]                   cal_latency;
  logic [3:0]                   cal_step;
  logic [71:0]                  xover_coefficients;
  logic                         capture_start;
  logic                         capture_abort;
  logic                         tap_write;
  logic [2:0]                   tap_write_index;
  logic [19:0]                  tap_write_data;
  logic                         table_access;
  logic                         table_access_index;
  logic                         table_access_write;
  logic [7:0]                   table_access_address;
  logic [31:0]                  table_access_write_data;
  logic                         table_access_done;
  logic [31:0]                  table_access_read_data;
  logic                         capture_access;
  logic                         capture_access_index;
  logic                         capture_access_write;
  logic [7:0]                   capture_access_address;
  logic [31:0]                  capture_access_write_data;
  logic                         capture_access_done;
  logic [31:0]                  capture_access_read_data;
  logic                         status_source_busy;
  logic                         delay_filled;
  logic                         capture_busy;
  logic                         update_pending;
  logic                         deviation_clamped;
  logic                         equalizer_clamped;
  logic [8:0]                   capture_count;
  logic [31:0]                  phase;
  logic [EQUALIZER_TAPS*20-1:0] accumulators;

  register_file #(
    .EQUALIZER_TAPS (EQUALIZER_TAPS)
  ) u_register_file (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .sync_rst_n                (core_sync_reset_n),
    .scan_enable               (scan_enable),
    .core_request              (core_request),
    .core_address              (core_address),
    .core_write                (core_write),
    .core_write_data           (core_write_data),
    .core_done                 (core_done),
    .core_read_data            (core_read_data),
    .core_error                (core_error),
    .run                       (run),
    .pm_mode                   (pm_mode),
    .cal_enable                (cal_enable),
    .table_select              (table_select),
    .frequency                 (frequency),
    .phase_write               (phase_write),
    .phase_write_data          (phase_write_data),
    .deviation_gain            (deviation_gain),
    .am_depth                  (am_depth),
    .am_carrier                (am_carrier),
    .output_shift              (output_shift),
    .delay                     (delay),
    .delay_restart             (delay_restart),
    .cal_latency               (cal_latency),
    .cal_step                  (cal_step),
    .xover_coefficients        (xover_coefficients),
    .capture_start             (capture_start),
    .capture_abort             (capture_abort),
    .tap_write                 (tap_write),
    .tap_write_index           (tap_write_index),
    .tap_write_data            (tap_write_data),
    .table_access              (table_access),
    .table_access_index        (table_access_index),
    .table_access_write        (table_access_write),
    .table_access_address      (table_access_address),
    .table_access_write_data   (table_access_write_data),
    .table_access_done         (table_access_done),
    .table_access_read_data    (table_access_read_data),
    .capture_access            (capture_access),
    .capture_access_index      (capture_access_index),
    .capture_access_write      (capture_access_write),
    .capture_access_address    (capture_access_address),
    .capture_access_write_data (capture_access_write_data),
    .capture_access_done       (capture_access_done),
    .capture_access_read_data  (capture_access_read_data),
    .source_busy               (status_source_busy),
    .delay_filled              (delay_filled),
    .capture_busy              (capture_busy),
    .update_pending            (update_pending),
    .deviation_clamped         (deviation_clamped),
    .equalizer_clamped         (equalizer_clamped),
    .capture_count             (capture_count),
    .phase                     (phase),
    .accumulators              (accumulators)
  );

  // front end
  logic        issue;
  logic        nco_busy;
  logic        deviation_busy;
  logic [17:0] waveform;
  logic        waveform_valid;
  logic [17:0] offset;
  logic [15:0] am_scale;
  logic        advance;

  sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .run                (run),
    .source_busy        (nco_busy || deviation_busy),
    .issue              (issue),
    .status_source_busy (status_source_busy)
  );

  nco_source u_nco_source (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .sync_rst_n              (core_sync_reset_n),
    .scan_enable             (scan_enable),
    .issue                   (issue),
    .frequency               (frequency),
    .phase_write             (phase_write),
    .phase_write_data        (phase_write_data),
    .table_select            (table_select),
    .table_access            (table_access),
    .table_access_index      (table_access_index),
    .table_access_write      (table_access_write),
    .table_access_address    (table_access_address),
    .table_access_write_data (table_access_write_data),
    .table_access_done       (table_access_done),
    .table_access_read_data  (table_access_read_data),
    .waveform                (waveform),
    .waveform_valid          (waveform_valid),
    .phase                   (phase),
    .busy                    (nco_busy)
  );

  deviation u_deviation (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sync_rst_n     (core_sync_reset_n),
    .waveform       (waveform),
    .waveform_valid (waveform_valid),
    .deviation_gain (deviation_gain),
    .am_depth       (am_depth),
    .am_carrier     (am_carrier),
    .offset         (offset),
    .am_scale       (am_scale),
    .advance        (advance),
    .clamped        (deviation_clamped),
    .busy           (deviation_busy)
  );

  // back end
  logic [26:0]                  low_band;
  logic [17:0]                  complement;
  logic [15:0]                  am_aligned;
  logic [17:0]                  delayed_complement;
  logic [15:0]                  delayed_am;
  logic [17:0]                  equalized;
  logic [15:0]                  am_out;
  logic [17:0]                  broadcast_sample;
  logic [EQUALIZER_TAPS*18-1:0] coefficients;
  logic                         capture_valid;
  logic [15:0]                  capture_error;
  logic [17:0]                  capture_stimulus;

  crossover u_crossover (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sync_rst_n   (core_sync_reset_n),
    .scan_enable  (scan_enable),
    .advance      (advance),
    .offset       (offset),
    .am_scale     (am_scale),
    .coefficients (xover_coefficients),
    .low_band     (low_band),
    .complement   (complement),
    .am_aligned   (am_aligned)
  );

  delay_line u_delay_line (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sync_rst_n         (core_sync_reset_n),
    .scan_enable        (scan_enable),
    .advance            (advance),
    .delay              (delay),
    .restart            (delay_restart),
    .complement         (complement),
    .am_aligned         (am_aligned),
    .delayed_complement (delayed_complement),
    .delayed_am         (delayed_am),
    .filled             (delay_filled)
  );

  equalizer #(
    .EQUALIZER_TAPS (EQUALIZER_TAPS)
  ) u_equalizer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .sample           (delayed_complement),
    .am               (delayed_am),
    .coefficients     (coefficients),
    .equalized        (equalized),
    .am_out           (am_out),
    .broadcast_sample (broadcast_sample),
    .clamped          (equalizer_clamped)
  );

  lms_update #(
    .EQUALIZER_TAPS (EQUALIZER_TAPS)
  ) u_lms_update (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sync_rst_n       (core_sync_reset_n),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .broadcast_sample (broadcast_sample),
    .cal_error        (cal_error),
    .cal_valid        (cal_valid),
    .accept           (run && cal_enable),
    .cal_latency      (cal_latency),
    .cal_step         (cal_step),
    .tap_write        (tap_write),
    .tap_write_index  (tap_write_index),
    .tap_write_data   (tap_write_data),
    .coefficients     (coefficients),
    .accumulators     (accumulators),
    .update_pending   (update_pending),
    .capture_valid    (capture_valid),
    .capture_error    (capture_error),
    .capture_stimulus (capture_stimulus)
  );

  capture u_capture (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .sync_rst_n                (core_sync_reset_n),
    .scan_enable               (scan_enable),
    .capture_start             (capture_start),
    .capture_abort             (capture_abort),
    .capture_valid             (capture_valid),
    .capture_error             (capture_error),
    .capture_stimulus          (capture_stimulus),
    .capture_access            (capture_access),
    .capture_access_index      (capture_access_index),
    .capture_access_write      (capture_access_write),
    .capture_access_address    (capture_access_address),
    .capture_access_write_data (capture_access_write_data),
    .capture_access_done       (capture_access_done),
    .capture_access_read_data  (capture_access_read_data),
    .busy                      (capture_busy),
    .count                     (capture_count)
  );

  // output ports
  output_stage u_output_stage (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .advance       (advance),
    .equalized     (equalized),
    .am_out        (am_out),
    .output_shift  (output_shift),
    .low_band      (low_band),
    .pm_mode       (pm_mode),
    .dds_offset    (dds_offset),
    .dds_amplitude (dds_amplitude),
    .dds_valid     (dds_valid),
    .sdm_offset    (sdm_offset),
    .sdm_valid     (sdm_valid)
  );

endmodule
