module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_enable,
  input  logic        advance,
  input  logic [9:0]  delay,
  input  logic        restart,
  input  logic [17:0] complement,
  input  logic [15:0] am_aligned,
  output logic [17:0] delayed_complement,
  output logic [15:0] delayed_am,
  output logic        filled
);

  // The control registers reset as if DELAY had just been written with its reset value of 8.
  // The input register then holds comp[-6], so six reset zeros lead the fill and comp[0] is the
  // first sample counted, as after a restart.
  localparam logic [9:0] RESET_FILL = 10'd14;
  localparam logic [7:0] RESET_READ_POINTER = 8'hFE;

  logic gated_clk;
  logic pair_clk;
  logic pair_enable;
  logic output_clk;
  logic output_enable;

  // the gate opens during reset for the hold registers, which take the synchronous reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  clock_gate u_pair_clock_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_enable),
    .gated_clk   (pair_clk)
  );

  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  // access schedule
  logic       phase_q;
  logic       access_write_q;
  logic [7:0] address_q;
  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;
  logic [9:0] fill_remaining_q;
  logic [7:0] first_read_pointer;
  logic       take_sample;

  // Every advance makes one access, writes and reads alternating. The write advances take the
  // parity of D + 1, so that the read register holds each pair for exactly the two advances at
  // which the output register takes its halves. The first pair read after a restart is 2 - ceil(D/2).
  assign first_read_pointer = 8'd2 - 8'(delay[9:1] + 9'(delay[0]));
  assign pair_enable = (advance & phase_q) | !sync_rst_n;
  assign output_enable = advance | restart;
  assign take_sample = fill_remaining_q <= 10'd1;

  // Restart arrives only while the back end is stopped. These registers and the pair and hold
  // registers drive the SRAM inputs and take the synchronous reset.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      phase_q <= 1'b0;
      access_write_q <= 1'b1;
      address_q <= 8'hFF;
      write_pointer_q <= 8'h00;
      read_pointer_q <= RESET_READ_POINTER;
      fill_remaining_q <= RESET_FILL;
    end else if (restart) begin
      phase_q <= 1'b0;
      access_write_q <= ~delay[0];
      fill_remaining_q <= delay;
      if (delay[0]) begin
        address_q <= first_read_pointer;
        write_pointer_q <= 8'hFF;
        read_pointer_q <= first_read_pointer + 8'd1;
      end else begin
        address_q <= 8'hFF;
        write_pointer_q <= 8'h00;
        read_pointer_q <= first_read_pointer;
      end
    end else if (advance) begin
      phase_q <= ~phase_q;
      access_write_q <= ~access_write_q;
      if (fill_remaining_q != 10'd0) begin
        fill_remaining_q <= fill_remaining_q - 10'd1;
      end
      if (access_write_q) begin
        address_q <= read_pointer_q;
        read_pointer_q <= read_pointer_q + 8'd1;
      end else begin
        address_q <= write_pointer_q;
        write_pointer_q <= write_pointer_q + 8'd1;
      end
    end
  end

  assign filled = fill_remaining_q == 10'd0;

  // pair packing
  logic [17:0] hold_complement_q;
  logic [15:0] hold_am_q;
  logic [35:0] pair_complement_q;
  logic [31:0] pair_am_q;

  always_ff @(posedge gated_clk) begin
    if (!sync_rst_n) begin
      hold_complement_q <= '0;
      hold_am_q <= '0;
    end else begin
      hold_complement_q <= complement;
      hold_am_q <= am_aligned;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (!sync_rst_n) begin
      pair_complement_q <= '0;
      pair_am_q <= '0;
    end else begin
      pair_complement_q <= {complement, hold_complement_q};
      pair_am_q <= {am_aligned, hold_am_q};
    end
  end

  // delay memories
  logic [47:0] complement_read_data;
  logic [47:0] am_read_data;

  sram_256x48 u_delay_complement (
    .clk          (clk),
    .enable       (advance),
    .write_enable (access_write_q),
    .address      (address_q),
    .write_data   ({12'b0, pair_complement_q}),
    .read_data    (complement_read_data)
  );

  sram_256x48 u_delay_amplitude (
    .clk          (clk),
    .enable       (advance),
    .write_enable (access_write_q),
    .address      (address_q),
    .write_data   ({16'b0, pair_am_q}),
    .read_data    (am_read_data)
  );

  // upper word bits are written as zero
  logic unused_read_bits;

  assign unused_read_bits = ^{complement_read_data[47:36], am_read_data[47:32]};

  // The read registers take the macro output straight. It holds between reads, so each pair
  // stays for two advances.
  logic [35:0] read_complement_q;
  logic [31:0] read_am_q;
  logic [17:0] delayed_complement_q;
  logic [15:0] delayed_am_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_complement_q <= '0;
      read_am_q <= '0;
    end else begin
      read_complement_q <= complement_read_data[35:0];
      read_am_q <= am_read_data[31:0];
    end
  end

  // a restart also clears the sample already in the output register, so D zeros follow
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_complement_q <= '0;
      delayed_am_q <= '0;
    end else if (restart || !take_sample) begin
      delayed_complement_q <= '0;
      delayed_am_q <= '0;
    end else if (access_write_q) begin
      delayed_complement_q <= read_complement_q[35:18];
      delayed_am_q <= read_am_q[31:16];
    end else begin
      delayed_complement_q <= read_complement_q[17:0];
      delayed_am_q <= read_am_q[15:0];
    end
  end

  assign delayed_complement = delayed_complement_q;
  assign delayed_am = delayed_am_q;

endmodule
