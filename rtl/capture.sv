module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_enable,
  input  logic        capture_start,
  input  logic        capture_abort,
  input  logic        capture_valid,
  input  logic [15:0] capture_error,
  input  logic [17:0] capture_stimulus,
  input  logic        capture_access,
  input  logic        capture_access_index,
  input  logic        capture_access_write,
  input  logic [7:0]  capture_access_address,
  input  logic [31:0] capture_access_write_data,
  output logic        capture_access_done,
  output logic [31:0] capture_access_read_data,
  output logic        busy,
  output logic [8:0]  count
);

  // run control
  // busy and the count lead to the channel registers, so they take the synchronous reset
  logic take;

  assign take = capture_valid && busy && !capture_start && !capture_abort;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (capture_abort) begin
      busy <= 1'b0;
    end else if (capture_start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (take) begin
      count <= count + 9'd1;
      if (count == 9'd255) begin
        busy <= 1'b0;
      end
    end
  end

  // channel registers
  logic        channel_clk;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [15:0] error_sample;
  logic [17:0] stimulus_sample;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (channel_clk)
  );

  // The channel registers reach the SRAM address and data only in the cycle after a take has
  // loaded them and have no reset. The write strobe takes the synchronous reset.
  always_ff @(posedge channel_clk) begin
    write_address <= count[7:0];
    error_sample <= capture_error;
    stimulus_sample <= capture_stimulus;
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take;
    end
  end

  // capture SRAMs
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [7:0]  memory_address;
  logic [31:0] error_write_data;
  logic [31:0] stimulus_write_data;
  logic [31:0] memory_read_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_port
    logic access_target;

    assign access_target = capture_access && (capture_access_index == 1'(k));
    assign memory_enable[k] = write_pending || access_target;
    assign memory_write[k] = write_pending || (access_target && capture_access_write);
  end

  assign memory_address = write_pending ? write_address : capture_access_address;
  assign error_write_data = write_pending ? 32'($signed(error_sample)) : capture_access_write_data;
  assign stimulus_write_data = write_pending ? 32'($signed(stimulus_sample)) : capture_access_write_data;

  sram_256x32 u_capture_error (
    .clk          (clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address),
    .write_data   (error_write_data),
    .read_data    (memory_read_data[0])
  );

  sram_256x32 u_capture_stimulus (
    .clk          (clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address),
    .write_data   (stimulus_write_data),
    .read_data    (memory_read_data[1])
  );

  // AHB read registers
  memory_read_port u_read_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .access           (capture_access),
    .access_write     (capture_access_write),
    .access_index     (capture_access_index),
    .memory_read_data (memory_read_data),
    .access_done      (capture_access_done),
    .access_read_data (capture_access_read_data)
  );

endmodule
