module register_file #(
  parameter int EQUALIZER_TAPS = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sync_rst_n,
  input  logic                           scan_enable,
  input  logic                           core_request,
  // the bridge rejects unaligned accesses, so the byte offset is not decoded here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                    core_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           core_write,
  input  logic [31:0]                    core_write_data,
  output logic                           core_done,
  output logic [31:0]                    core_read_data,
  output logic                           core_error,
  output logic                           run,
  output logic                           pm_mode,
  output logic                           cal_enable,
  output logic                           table_select,
  output logic [31:0]                    frequency,
  output logic                           phase_write,
  output logic [31:0]                    phase_write_data,
  output logic [17:0]                    deviation_gain,
  output logic [17:0]                    am_depth,
  output logic [17:0]                    am_carrier,
  output logic [3:0]                     output_shift,
  output logic [9:0]                     delay,
  output logic                           delay_restart,
  output logic [4:0]                     cal_latency,
  output logic [3:0]                     cal_step,
  output logic [71:0]                    xover_coefficients,
  output logic                           capture_start,
  output logic                           capture_abort,
  output logic                           tap_write,
  output logic [2:0]                     tap_write_index,
  output logic [19:0]                    tap_write_data,
  output logic                           table_access,
  output logic                           table_access_index,
  output logic                           table_access_write,
  output logic [7:0]                     table_access_address,
  output logic [31:0]                    table_access_write_data,
  input  logic                           table_access_done,
  input  logic [31:0]                    table_access_read_data,
  output logic                           capture_access,
  output logic                           capture_access_index,
  output logic                           capture_access_write,
  output logic [7:0]                     capture_access_address,
  output logic [31:0]                    capture_access_write_data,
  input  logic                           capture_access_done,
  input  logic [31:0]                    capture_access_read_data,
  input  logic                           source_busy,
  input  logic                           delay_filled,
  input  logic                           capture_busy,
  input  logic                           update_pending,
  input  logic                           deviation_clamped,
  input  logic                           equalizer_clamped,
  input  logic [8:0]                     capture_count,
  input  logic [31:0]                    phase,
  input  logic [EQUALIZER_TAPS*20-1:0]   accumulators
);

  localparam int REFERENCE_TAP = (EQUALIZER_TAPS - 1) / 2;

  localparam logic [31:0] IDENTIFICATION = 32'h4D4F4431;

  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONTROL         = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_FREQUENCY       = 10'h003;
  localparam logic [9:0] WORD_PHASE           = 10'h004;
  localparam logic [9:0] WORD_DEVIATION       = 10'h005;
  localparam logic [9:0] WORD_AM_DEPTH        = 10'h006;
  localparam logic [9:0] WORD_AM_CARRIER      = 10'h007;
  localparam logic [9:0] WORD_OUTPUT_SHIFT    = 10'h008;
  localparam logic [9:0] WORD_DELAY           = 10'h009;
  localparam logic [9:0] WORD_CAL_LATENCY     = 10'h00A;
  localparam logic [9:0] WORD_CAL_STEP        = 10'h00B;
  localparam logic [9:0] WORD_CAPTURE_CONTROL = 10'h00C;
  localparam logic [9:0] WORD_CAPTURE_COUNT   = 10'h00D;
  localparam logic [9:0] WORD_CONFIG          = 10'h00E;

  // address decode
  logic       register_space;
  logic [1:0] window;
  logic [9:0] word;
  logic [2:0] index;
  logic       xover_hit;
  logic       tap_hit;

  assign register_space = core_address[12];
  assign window = core_address[11:10];
  assign word = core_address[11:2];
  assign index = core_address[4:2];
  assign xover_hit = (word[9:2] == 8'h04);
  assign tap_hit = (word[9:3] == 7'h04) && ({1'b0, index} < 4'(EQUALIZER_TAPS));

  // access rules
  // The window rule stands apart, because the memory strobes decode it and must not depend on the
  // register rules.
  logic window_error;
  logic request_error;

  assign window_error = window[1] ? capture_busy : (window[0] == table_select);

  always_comb begin
    request_error = 1'b0;
    if (!register_space) begin
      request_error = window_error;
    end else begin
      case (word)
        WORD_ID, WORD_STATUS, WORD_CAPTURE_COUNT, WORD_CONFIG: begin
          request_error = core_write;
        end
        WORD_PHASE: begin
          request_error = core_write && run;
        end
        WORD_DELAY: begin
          request_error = core_write && (run || (core_write_data < 32'd8) || (core_write_data > 32'd512));
        end
        WORD_OUTPUT_SHIFT: begin
          request_error = core_write && (core_write_data > 32'd14);
        end
        WORD_CONTROL, WORD_FREQUENCY, WORD_DEVIATION, WORD_AM_DEPTH, WORD_AM_CARRIER,
        WORD_CAL_LATENCY, WORD_CAL_STEP, WORD_CAPTURE_CONTROL: begin
          request_error = 1'b0;
        end
        default: begin
          if (tap_hit) begin
            request_error = core_write && (cal_enable || update_pending);
          end else begin
            request_error = !xover_hit;
          end
        end
      endcase
    end
  end

  logic register_write;

  assign register_write = core_request && core_write && register_space && !request_error;

  // access pulses
  // Several of them reach the SRAM inputs through the NCO phase, the delay line and the capture
  // channel, so they take the synchronous reset.
  logic register_done;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      register_done <= 1'b0;
      core_error <= 1'b0;
      phase_write <= 1'b0;
      delay_restart <= 1'b0;
      capture_start <= 1'b0;
      capture_abort <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      register_done <= core_request && (register_space || request_error);
      core_error <= core_request && request_error;
      phase_write <= register_write && (word == WORD_PHASE);
      delay_restart <= register_write && (word == WORD_DELAY);
      capture_start <= register_write && (word == WORD_CAPTURE_CONTROL) && core_write_data[0];
      capture_abort <= register_write && (word == WORD_CAPTURE_CONTROL) && core_write_data[1];
      tap_write <= register_write && tap_hit;
    end
  end

  // The memory strobes drive SRAM enables. They take the synchronous reset, because between edges
  // the reset would meet the macro's setup and hold window, and because each table's address follows
  // TABLE_SELECT, which must see the same edge of the reset as the strobe.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      table_access <= 1'b0;
      capture_access <= 1'b0;
    end else begin
      table_access <= core_request && !register_space && !window[1] && !window_error;
      capture_access <= core_request && !register_space && window[1] && !window_error;
    end
  end

  assign core_done = register_done || table_access_done || capture_access_done;

  // the bridge keeps address and write data steady until the access is done, so the memory
  // and tap ports take them from there
  assign table_access_index = window[0];
  assign table_access_write = core_write;
  assign table_access_address = word[7:0];
  assign table_access_write_data = core_write_data;
  assign capture_access_index = window[0];
  assign capture_access_write = core_write;
  assign capture_access_address = word[7:0];
  assign capture_access_write_data = core_write_data;
  assign phase_write_data = core_write_data;
  assign tap_write_index = index;
  assign tap_write_data = core_write_data[19:0];

  // saturation flags
  // The clear is taken in the write's done cycle from registered signals, because the write strobe
  // comes through the access rules at the end of the core clock's worst path. A CONTROL write is never
  // refused, and the bridge holds its address and data until it is done. A clamp in the cycle of a
  // clear leaves its flag set.
  logic clear_saturation;
  logic deviation_saturated;
  logic equalizer_saturated;

  assign clear_saturation = register_done && core_write && register_space && (word == WORD_CONTROL) && core_write_data[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_saturated <= 1'b0;
      equalizer_saturated <= 1'b0;
    end else begin
      deviation_saturated <= deviation_clamped || (deviation_saturated && !clear_saturation);
      equalizer_saturated <= equalizer_clamped || (equalizer_saturated && !clear_saturation);
    end
  end

  // control
  // RUN and TABLE_SELECT decode into the table enables and addresses. CONTROL therefore takes the
  // synchronous reset, and its clock gate opens during reset. A CONTROL write is never refused, so
  // the gate's enable leaves out the access rules.
  logic control_clk;
  logic control_write;

  assign control_write = core_request && core_write && register_space && (word == WORD_CONTROL);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!sync_rst_n) begin
      run <= 1'b0;
      pm_mode <= 1'b0;
      cal_enable <= 1'b0;
      table_select <= 1'b0;
    end else begin
      run <= core_write_data[0];
      pm_mode <= core_write_data[1];
      cal_enable <= core_write_data[2];
      table_select <= core_write_data[3];
    end
  end

  // frequency
  // FREQUENCY feeds the NCO phase, which addresses the active table, so it takes the synchronous
  // reset with its clock gate open during reset
  logic frequency_clk;

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      ((register_write && (word == WORD_FREQUENCY)) || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (!sync_rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= core_write_data;
    end
  end

  // deviation
  logic deviation_clk;

  clock_gate u_deviation_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_DEVIATION)),
    .test_enable (scan_enable),
    .gated_clk   (deviation_clk)
  );

  always_ff @(posedge deviation_clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_gain <= '0;
    end else begin
      deviation_gain <= core_write_data[17:0];
    end
  end

  // am depth
  logic am_depth_clk;

  clock_gate u_am_depth_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_AM_DEPTH)),
    .test_enable (scan_enable),
    .gated_clk   (am_depth_clk)
  );

  always_ff @(posedge am_depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      am_depth <= '0;
    end else begin
      am_depth <= core_write_data[17:0];
    end
  end

  // am carrier
  logic am_carrier_clk;

  clock_gate u_am_carrier_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_AM_CARRIER)),
    .test_enable (scan_enable),
    .gated_clk   (am_carrier_clk)
  );

  always_ff @(posedge am_carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      am_carrier <= 18'h1FFFF;
    end else begin
      am_carrier <= core_write_data[17:0];
    end
  end

  // output shift
  logic output_shift_clk;

  clock_gate u_output_shift_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_OUTPUT_SHIFT)),
    .test_enable (scan_enable),
    .gated_clk   (output_shift_clk)
  );

  always_ff @(posedge output_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_shift <= '0;
    end else begin
      output_shift <= core_write_data[3:0];
    end
  end

  // delay
  // DELAY feeds the delay line's access schedule, so it takes the synchronous reset like FREQUENCY
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      ((register_write && (word == WORD_DELAY)) || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!sync_rst_n) begin
      delay <= 10'd8;
    end else begin
      delay <= core_write_data[9:0];
    end
  end

  // calibration latency and step
  logic cal_latency_clk;
  logic cal_step_clk;

  clock_gate u_cal_latency_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_CAL_LATENCY)),
    .test_enable (scan_enable),
    .gated_clk   (cal_latency_clk)
  );

  always_ff @(posedge cal_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_latency <= '0;
    end else begin
      cal_latency <= core_write_data[4:0];
    end
  end

  clock_gate u_cal_step_gate (
    .clk         (clk),
    .enable      (register_write && (word == WORD_CAL_STEP)),
    .test_enable (scan_enable),
    .gated_clk   (cal_step_clk)
  );

  always_ff @(posedge cal_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_step <= 4'd8;
    end else begin
      cal_step <= core_write_data[3:0];
    end
  end

  // crossover coefficients
  for (genvar k = 0; k < 4; k++) begin : g_xover
    logic        coefficient_clk;
    logic [17:0] coefficient;

    clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (register_write && xover_hit && (index[1:0] == 2'(k))),
      .test_enable (scan_enable),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= core_write_data[17:0];
      end
    end

    assign xover_coefficients[18*k +: 18] = coefficient;
  end

  // read back
  logic [31:0] register_read_data;
  logic [19:0] accumulator;

  always_comb begin
    accumulator = '0;
    for (int k = 0; k < EQUALIZER_TAPS; k++) begin
      if (index == 3'(k)) begin
        accumulator = accumulators[20*k +: 20];
      end
    end
  end

  always_comb begin
    register_read_data = '0;
    case (word)
      WORD_ID:              register_read_data = IDENTIFICATION;
      WORD_CONTROL:         register_read_data = {28'd0, table_select, cal_enable, pm_mode, run};
      WORD_STATUS:          register_read_data = {26'd0, equalizer_saturated, deviation_saturated, update_pending, capture_busy,
                                                  delay_filled, source_busy};
      WORD_FREQUENCY:       register_read_data = frequency;
      WORD_PHASE:           register_read_data = phase;
      WORD_DEVIATION:       register_read_data = 32'($signed(deviation_gain));
      WORD_AM_DEPTH:        register_read_data = 32'($signed(am_depth));
      WORD_AM_CARRIER:      register_read_data = 32'($signed(am_carrier));
      WORD_OUTPUT_SHIFT:    register_read_data = {28'd0, output_shift};
      WORD_DELAY:           register_read_data = {22'd0, delay};
      WORD_CAL_LATENCY:     register_read_data = {27'd0, cal_latency};
      WORD_CAL_STEP:        register_read_data = {28'd0, cal_step};
      WORD_CAPTURE_COUNT:   register_read_data = {23'd0, capture_count};
      WORD_CONFIG:          register_read_data = {24'd0, 4'(REFERENCE_TAP), 4'(EQUALIZER_TAPS)};
      default: begin
        if (xover_hit) begin
          register_read_data = 32'($signed(xover_coefficients[18*index[1:0] +: 18]));
        end else if (tap_hit) begin
          register_read_data = 32'($signed(accumulator));
        end
      end
    endcase
  end

  always_comb begin
    if (register_space) begin
      core_read_data = register_read_data;
    end else if (window[1]) begin
      core_read_data = capture_access_read_data;
    end else begin
      core_read_data = table_access_read_data;
    end
  end

endmodule
