module ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  // SEQ and NONSEQ are handled alike, as are IDLE and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        core_request,
  output logic [12:0] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  // the state code carries the port outputs and the request, so each comes straight from a flop
  // (bit 2 is HRESP, bit 1 is HREADYOUT, bit 0 is the request)
  typedef enum logic [2:0] {
    IDLE         = 3'b010,
    ISSUE        = 3'b000,
    WAIT         = 3'b001,
    ERROR_FIRST  = 3'b100,
    ERROR_SECOND = 3'b110
  } state_t;

  state_t     state;
  logic       request;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       flag_sync;
  logic       flag_clear;
  logic [1:0] recent_clear;
  logic       core_reset_flag;

  // address phase, fabric side only
  logic [12:0] capture_address;
  logic        capture_write;
  logic        capture_format;

  // hold registers, no reset
  logic [12:0] hold_address;
  logic        hold_write;
  logic        hold_format;
  logic [31:0] hold_write_data;
  logic [31:0] hold_read_data;
  logic        hold_response;

  assign request = state[0];
  assign ahb_hreadyout = state[1];
  assign ahb_hresp = state[2];

  // core-reset flag
  // set asynchronously so that even a short pulse is caught, and read only through synchronizers
  // a clear is not repeated within two cycles of the last one, because a second pulse just after
  // a clear would otherwise be cleared on the stale synchronized copy of the first, and the fabric
  // side could raise a request in the one cycle its copy shows low and then answer it with ERROR
  assign flag_clear = flag_sync && (recent_clear == 2'b00);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      recent_clear <= '0;
    end else begin
      recent_clear <= {recent_clear[0], flag_clear};
    end
  end

  always_ff @(posedge fabric_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (flag_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

  synchronizer u_flag_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (core_reset_flag),
    .sync_out (flag_sync)
  );

  // the acknowledge synchronizer resets to one, so that after a fabric reset the fabric side waits
  // for the core side's real level before it acts
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // fabric side
  logic address_phase;
  logic raise_request;

  assign address_phase = ahb_hreadyout && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign raise_request = (state == ISSUE) && !flag_sync && !acknowledge_sync;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        ISSUE: begin
          if (flag_sync) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (flag_sync) begin
            state <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            ahb_hrdata <= hold_read_data;
            if (hold_response) begin
              state <= ERROR_FIRST;
            end else begin
              state <= IDLE;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (address_phase) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      capture_address <= ahb_haddr;
      capture_write <= ahb_hwrite;
      capture_format <= (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
    end
  end

  // the hold registers load only as the request rises, because the address phase decode stays
  // live in reset while the core side may still be copying them for a request caught before it
  always_ff @(posedge fabric_clk) begin
    if (raise_request) begin
      hold_address <= capture_address;
      hold_write <= capture_write;
      hold_format <= capture_format;
      if (capture_write) begin
        hold_write_data <= ahb_hwdata;
      end
    end
  end

  // core side
  // The core side reaches the SRAM inputs through the register file, so it takes the core reset at
  // a clock edge from the synchronous copy. Its synchronizers have no reset and pass the real levels
  // throughout. A request raised before the reset is still refused after it, because
  // request_seen_low is cleared by the reset and while the flag copy is set.
  logic core_flag_sync;
  logic request_sync;
  logic request_seen_low;
  logic busy;
  logic accept;
  logic local_error;
  logic complete;

  synchronizer u_core_flag_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_flag),
    .sync_out (core_flag_sync)
  );

  synchronizer u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // after a core reset nothing is accepted until the flag has cleared and the request has since
  // been seen low, because a request that the fabric side answers with ERROR for that reset has
  // dropped by then
  assign accept = request_sync && request_seen_low && !core_flag_sync && !busy && !acknowledge;
  assign complete = core_done || local_error;

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      request_seen_low <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      core_request <= 1'b0;
      local_error <= 1'b0;
    end else begin
      if (core_flag_sync) begin
        request_seen_low <= 1'b0;
      end else if (!request_sync) begin
        request_seen_low <= 1'b1;
      end

      core_request <= accept && hold_format;
      local_error <= accept && !hold_format;

      if (accept) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end

      // a request dropped by a fabric reset before its access completes gets no acknowledge,
      // so it can never be taken for the next request
      if (complete && request_sync) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // access registers, no reset, since they reach the SRAM pins through the register file
  always_ff @(posedge core_clk) begin
    if (accept) begin
      core_address <= hold_address;
      core_write <= hold_write;
      core_write_data <= hold_write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      hold_read_data <= core_read_data;
      hold_response <= core_error || local_error;
    end
  end

endmodule
