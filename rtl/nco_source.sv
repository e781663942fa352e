module nco_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_enable,
  input  logic        issue,
  input  logic [31:0] frequency,
  input  logic        phase_write,
  input  logic [31:0] phase_write_data,
  input  logic        table_select,
  input  logic        table_access,
  input  logic        table_access_index,
  input  logic        table_access_write,
  input  logic [7:0]  table_access_address,
  input  logic [31:0] table_access_write_data,
  output logic        table_access_done,
  output logic [31:0] table_access_read_data,
  output logic [17:0] waveform,
  output logic        waveform_valid,
  output logic [31:0] phase,
  output logic        busy
);

  // phase register (cycle 0)
  // The top byte addresses the active table and takes the synchronous reset.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      phase <= '0;
    end else if (phase_write) begin
      phase <= phase_write_data;
    end else if (issue) begin
      phase <= phase + frequency;
    end
  end

  // table SRAMs (cycle 1)
  logic [1:0]  table_enable;
  logic [1:0]  table_write;
  logic [7:0]  table_address [2];
  logic [31:0] table_read_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_table
    logic nco_owner;
    logic access_target;

    assign nco_owner = (table_select == 1'(k));
    assign access_target = table_access && (table_access_index == 1'(k));
    assign table_enable[k] = (issue && nco_owner) || access_target;
    assign table_write[k] = access_target && table_access_write;
    assign table_address[k] = nco_owner ? phase[31:24] : table_access_address;
  end

  sram_256x32 u_table0 (
    .clk          (clk),
    .enable       (table_enable[0]),
    .write_enable (table_write[0]),
    .address      (table_address[0]),
    .write_data   (table_access_write_data),
    .read_data    (table_read_data[0])
  );

  sram_256x32 u_table1 (
    .clk          (clk),
    .enable       (table_enable[1]),
    .write_enable (table_write[1]),
    .address      (table_address[1]),
    .write_data   (table_access_write_data),
    .read_data    (table_read_data[1])
  );

  // fraction and table select beside the SRAM
  logic        valid_1;
  logic        select_1;
  logic [15:0] fraction_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      select_1 <= 1'b0;
      fraction_1 <= '0;
    end else begin
      valid_1 <= issue;
      select_1 <= table_select;
      fraction_1 <= phase[23:8];
    end
  end

  // table read registers (cycle 2)
  // each register takes its SRAM output with nothing in front and opens only in the cycle
  // after an NCO read of its table, so AHB reads of the inactive table never reach it
  logic        valid_2;
  logic        select_2;
  logic [15:0] fraction_2;

  for (genvar k = 0; k < 2; k++) begin : g_read
    logic        read_clk;
    logic [31:0] word_q;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (valid_1 && (select_1 == 1'(k))),
      .test_enable (scan_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= table_read_data[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      select_2 <= 1'b0;
      fraction_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      select_2 <= select_1;
      fraction_2 <= fraction_1;
    end
  end

  // slope times fraction (cycles 3 and 4)
  logic [31:0]        word;
  logic signed [29:0] product;
  logic [17:0]        sample_3;
  logic [17:0]        sample_4;
  logic               valid_3;
  logic               valid_4;

  assign word = select_2 ? g_read[1].word_q : g_read[0].word_q;

  pipelined_multiplier #(
    .A_WIDTH  (14),
    .B_WIDTH  (16),
    .B_SIGNED (1'b0)
  ) u_interpolation (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (word[13:0]),
    .b       (fraction_2),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_3 <= '0;
      sample_4 <= '0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      sample_3 <= word[31:14];
      sample_4 <= sample_3;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // sample plus rounded product (cycle 5)
  logic signed [13:0] product_high;
  logic               round_up;
  logic signed [18:0] sum;

  assign product_high = product[29:16];
  assign round_up = product[15] && (product[16] || (product[14:0] != '0));
  assign sum = 19'($signed(sample_4)) + 19'(product_high) + 19'(round_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waveform <= '0;
      waveform_valid <= 1'b0;
    end else begin
      waveform_valid <= valid_4;
      if (sum[18] != sum[17]) begin
        waveform <= {sum[18], {17{~sum[18]}}};
      end else begin
        waveform <= sum[17:0];
      end
    end
  end

  assign busy = issue || valid_1 || valid_2 || valid_3 || valid_4 || waveform_valid;

  // AHB access to the inactive table
  memory_read_port u_read_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .access           (table_access),
    .access_write     (table_access_write),
    .access_index     (table_access_index),
    .memory_read_data (table_read_data),
    .access_done      (table_access_done),
    .access_read_data (table_access_read_data)
  );

endmodule
