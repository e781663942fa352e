module lms_update #(
  parameter int EQUALIZER_TAPS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         sync_rst_n,
  input  logic                         scan_enable,
  input  logic                         advance,
  input  logic [17:0]                  broadcast_sample,
  input  logic [15:0]                  cal_error,
  input  logic                         cal_valid,
  input  logic                         accept,
  input  logic [4:0]                   cal_latency,
  input  logic [3:0]                   cal_step,
  input  logic                         tap_write,
  input  logic [2:0]                   tap_write_index,
  input  logic [19:0]                  tap_write_data,
  output logic [EQUALIZER_TAPS*18-1:0] coefficients,
  output logic [EQUALIZER_TAPS*20-1:0] accumulators,
  output logic                         update_pending,
  output logic                         capture_valid,
  output logic [15:0]                  capture_error,
  output logic [17:0]                  capture_stimulus
);

  localparam int TAPS = EQUALIZER_TAPS;
  localparam int REFERENCE_TAP = (TAPS - 1) / 2;
  localparam int WINDOW_OFFSET = 3;
  localparam int SOURCE_LENGTH = 31 + TAPS;
  localparam int LINE_LENGTH = WINDOW_OFFSET + SOURCE_LENGTH;
  localparam logic [19:0] REFERENCE_ACCUMULATOR = 20'h7FFFC;
  localparam logic [17:0] REFERENCE_COEFFICIENT = 18'h1FFFF;

  // error input register and update valids
  logic [15:0] error_q;
  logic        error_valid_q;
  logic        update_valid_q;
  logic        accumulated_q;
  logic        coefficient_load_q;
  logic        accumulator_enable;

  assign accumulator_enable = update_valid_q | tap_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      coefficient_load_q <= 1'b0;
    end else begin
      error_q <= cal_error;
      coefficient_load_q <= accumulator_enable;
    end
  end

  // the valids lead to the capture SRAMs and to the access rules of the memory strobes, so they take
  // the synchronous reset
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      error_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      accumulated_q <= 1'b0;
    end else begin
      error_valid_q <= cal_valid & accept;
      update_valid_q <= error_valid_q;
      accumulated_q <= update_valid_q;
    end
  end

  assign update_pending = error_valid_q | update_valid_q | accumulated_q;

  // clock gates
  logic line_clk;
  logic update_clk;
  logic accumulator_clk;
  logic coefficient_clk;

  clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (line_clk)
  );

  // the gate opens during reset for the capture registers, which take the synchronous reset
  clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (error_valid_q || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (update_clk)
  );

  clock_gate u_accumulator_clock_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_enable),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_coefficient_clock_gate (
    .clk         (clk),
    .enable      (coefficient_load_q),
    .test_enable (scan_enable),
    .gated_clk   (coefficient_clk)
  );

  // stimulus line
  logic [17:0] line_q [LINE_LENGTH];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_LENGTH; i++) begin
        line_q[i] <= '0;
      end
    end else begin
      line_q[0] <= broadcast_sample;
      for (int i = 1; i < LINE_LENGTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end
  end

  // latency window, one shift stage per bit of L
  logic [17:0] window_shift [6][SOURCE_LENGTH];

  always_comb begin
    for (int j = 0; j < SOURCE_LENGTH; j++) begin
      window_shift[5][j] = line_q[WINDOW_OFFSET + j];
    end
    for (int b = 4; b >= 0; b--) begin
      for (int j = 0; j < SOURCE_LENGTH; j++) begin
        if (cal_latency[b] && j + (1 << b) < SOURCE_LENGTH) begin
          window_shift[b][j] = window_shift[b+1][j + (1 << b)];
        end else begin
          window_shift[b][j] = window_shift[b+1][j];
        end
      end
    end
  end

  // The window loads alongside the line, so tap k sees dl[m-11-k] once the error of beat m
  // is in the error input register.
  logic [17:0] window_q [TAPS];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        window_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        window_q[k] <= window_shift[0][k];
      end
    end
  end

  // capture of the reference tap
  logic [15:0] capture_error_q;
  logic [17:0] capture_stimulus_q;

  always_ff @(posedge update_clk) begin
    if (!sync_rst_n) begin
      capture_error_q <= '0;
      capture_stimulus_q <= '0;
    end else begin
      capture_error_q <= error_q;
      capture_stimulus_q <= window_q[REFERENCE_TAP];
    end
  end

  assign capture_valid = update_valid_q;
  assign capture_error = capture_error_q;
  assign capture_stimulus = capture_stimulus_q;

  // per-tap update
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam logic [19:0] ACCUMULATOR_RESET = k == REFERENCE_TAP ? REFERENCE_ACCUMULATOR : 20'h0;
    localparam logic [17:0] COEFFICIENT_RESET = k == REFERENCE_TAP ? REFERENCE_COEFFICIENT : 18'h0;

    (* keep *) logic error_negative_q;
    logic signed [19:0] step_q;
    logic signed [19:0] accumulator_q;
    logic        [17:0] coefficient_q;

    // Both step cases reduce to rne(dl * 4, s), because dl * 4 carries two zero bits below dl.
    logic signed [35:0] scaled;
    logic        [19:0] scaled_integer;
    logic        [15:0] scaled_fraction;
    logic               round_up;

    assign scaled = $signed({window_q[k], 18'b0}) >>> cal_step;
    assign scaled_integer = scaled[35:16];
    assign scaled_fraction = scaled[15:0];
    assign round_up = scaled_fraction[15] & ((|scaled_fraction[14:0]) | scaled_integer[0]);

    // the procedure carries keep as well, since yosys merges equal flops unless their cell has it
    (* keep *)
    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_negative_q <= 1'b0;
      end else begin
        error_negative_q <= error_q[15];
      end
    end

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= '0;
      end else begin
        step_q <= $signed(scaled_integer + 20'(round_up));
      end
    end

    // saturating add or subtract
    logic signed [20:0] step_signed;
    logic signed [20:0] accumulator_sum;

    assign step_signed = 21'(step_q) ^ {21{error_negative_q}};
    assign accumulator_sum = 21'(accumulator_q) + step_signed + 21'(error_negative_q);

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_q <= ACCUMULATOR_RESET;
      end else if (update_valid_q) begin
        if (accumulator_sum[20] != accumulator_sum[19]) begin
          accumulator_q <= accumulator_sum[20] ? 20'sh80000 : 20'sh7FFFF;
        end else begin
          accumulator_q <= accumulator_sum[19:0];
        end
      end else if (tap_write && tap_write_index == 3'(k)) begin
        accumulator_q <= tap_write_data;
      end
    end

    // The two largest accumulator codes round to 2^17, so they are held at 131071.
    logic accumulator_round_up;

    assign accumulator_round_up = accumulator_q[1] & (accumulator_q[0] | accumulator_q[2]);

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient_q <= COEFFICIENT_RESET;
      end else if (accumulator_q[19:2] == 18'h1FFFF) begin
        coefficient_q <= 18'h1FFFF;
      end else begin
        coefficient_q <= accumulator_q[19:2] + 18'(accumulator_round_up);
      end
    end

    assign coefficients[18*k +: 18] = coefficient_q;
    assign accumulators[20*k +: 20] = accumulator_q;
  end

endmodule
