// AHB-Lite bridge
module ctp_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core reset state, already synchronized
  input  logic        core_ready,

  // four-phase handshake to the core clock
  output logic        access_request,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HOLD,
    WAIT,
    ERROR
  } bridge_state_t;

  bridge_state_t state;
  logic          ack_seen;
  logic          address_phase;
  logic          bad_access;
  logic          launch;
  logic          answered;
  logic          phase_clk;
  logic          phase_write;
  logic [11:2]   phase_address;
  logic          launch_clk;
  logic          read_clk;

  // Synchronize the acknowledge into the fabric clock
  ctp_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (access_ack),
    .sync_out (ack_seen)
  );

  // Classify the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_access = (ahb_hsize != SIZE_WORD) || (ahb_haddr[1:0] != 2'b00) || !core_ready;

  // Launch only after the last handshake ends
  assign launch = rst_n && ((state == DATA) || (state == HOLD)) && core_ready && !access_request && !ack_seen;
  assign answered = (state == WAIT) && core_ready && ack_seen;

  // Step through a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= !address_phase;
          ahb_hresp <= address_phase && bad_access;
          if (address_phase) begin
            state <= bad_access ? ERROR : DATA;
          end
        end
        DATA, HOLD: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
          end else begin
            state <= HOLD;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_seen) begin
            if (access_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Drive the request. A fabric reset leaves a raised request up until the
  // core answers it, because an answer to a dropped request could arrive
  // after the next request has risen. A core reset drops it, and the core
  // then acts only on a request that it has seen low.
  always_ff @(posedge clk) begin
    if (!core_ready || ack_seen) begin
      access_request <= 1'b0;
    end else if (launch) begin
      access_request <= 1'b1;
    end
  end

  // Capture the address phase
  ctp_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((state == IDLE) && address_phase),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_write <= ahb_hwrite;
    phase_address <= ahb_haddr[11:2];
  end

  // Load the crossing registers as the request rises. The write data comes
  // straight from the bus, which the master holds through the wait states.
  ctp_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    access_write <= phase_write;
    access_address <= phase_address;
    access_wdata <= ahb_hwdata;
  end

  // Capture read data with the acknowledge
  ctp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answered),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= access_rdata;
  end

  // Check that the crossing registers change only as the request rises
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$rose(access_request) |-> $stable(access_address) && $stable(access_write) && $stable(access_wdata));

endmodule
