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

  // Hold off the first request after a fabric reset for six cycles. The core
  // can still answer a request that the reset cut, and that answer must clear
  // the synchronizer before a new request rises.
  localparam int SETTLE_CYCLES = 6;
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
  logic [2:0]    settle;
  logic          address_phase;
  logic          bad_access;
  logic          may_request;
  logic          address_clk;
  logic          data_clk;
  logic          read_clk;
  logic          answered;

  // Synchronize the acknowledge into the fabric clock
  ctp_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (access_ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // Classify the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_access = (ahb_hsize != SIZE_WORD) || (ahb_haddr[1:0] != 2'b00) || !core_ready;
  assign may_request = (settle == '0) && !ack_seen;
  assign answered = (state == WAIT) && core_ready && ack_seen;

  // Step through a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      access_request <= 1'b0;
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
          end else if (may_request) begin
            state <= WAIT;
            access_request <= 1'b1;
          end else begin
            state <= HOLD;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
            access_request <= 1'b0;
          end else if (ack_seen) begin
            access_request <= 1'b0;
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

  // Capture the address phase
  ctp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((state == IDLE) && address_phase),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write <= ahb_hwrite;
    access_address <= ahb_haddr[11:2];
  end

  // Capture write data in the first data-phase cycle
  ctp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((state == DATA) && access_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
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

  // Check that the crossing's data hold while the request is high
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    access_request && $past(access_request) |-> $stable(access_address) && $stable(access_write) && $stable(access_wdata));

endmodule
