// Configuration registers
module ctp_regs
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // access from the AHB bridge, held while the request is high
  input  logic                                  access_request,
  input  logic                                  access_write,
  input  logic [11:2]                           access_address,
  input  logic [31:0]                           access_wdata,
  output logic                                  access_ack,
  output logic [31:0]                           access_rdata,
  output logic                                  access_error,

  // active configuration
  output logic [NUM_PORTS-1:0]                  cfg_enable,
  output logic [LEN_BITS-1:0]                   cfg_max_len,
  output logic [NUM_SLOTS*SLOT_CFG_BITS-1:0]    cfg_slots,

  // event counters
  input  logic [NUM_EVENTS-1:0]                 counter_turn,
  output logic                                  counter_clear,
  output logic [PORT_BITS-1:0]                  counter_port,
  input  logic [31:0]                           counter_data
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5001;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(NUM_CHANNELS), 8'(NUM_PORTS), 8'(NUM_SLOTS)};
  localparam logic [LEN_BITS-1:0] MAX_LENGTH_RESET = LEN_BITS'(1518);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER
  } access_state_t;

  access_state_t                state;
  logic                         request_seen;
  logic                         request_low_seen;
  logic                         start;
  logic                         execute;

  logic                         capture_clk;
  logic                         held_write;
  logic [11:2]                  held_address;
  logic [LEN_BITS-1:0]          held_data;

  logic                         hit_id;
  logic                         hit_params;
  logic                         hit_enable;
  logic                         hit_max_length;
  logic                         hit_commit;
  logic                         hit_slot;
  logic                         hit_active;
  logic                         hit_counter;
  logic [3:0]                   slot_index;
  logic                         mapped;
  logic [2:0]                   next_event_index;
  logic [NUM_EVENTS-1:0]        next_turn;
  logic                         in_turn;
  logic                         read_ready;
  logic                         executed;
  logic                         file_clk;
  logic [31:0]                  file_value;
  logic                         complete;
  logic [31:0]                  read_value;

  logic                         answer_clk;
  logic                         enable_clk;
  logic                         max_length_clk;
  logic                         active_clk;
  logic                         write_enable_reg;
  logic                         write_max_length;
  logic                         commit;
  logic [NUM_SLOTS-1:0][SLOT_CFG_BITS-1:0] shadow;
  logic [NUM_SLOTS-1:0][SLOT_CFG_BITS-1:0] active;

  // Synchronize the request into the core clock
  ctp_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (access_request),
    .sync_out (request_seen)
  );

  // After a core reset, act only on a request that has been seen low, so that
  // a request left high from before the reset is not carried out twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  assign start = (state == IDLE) && request_seen && request_low_seen;
  assign execute = state == EXECUTE;
  assign complete = execute && executed && (!hit_counter || (held_write ? in_turn : read_ready));

  // Step through one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (complete) begin
            state <= ANSWER;
            access_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            access_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held access
  ctp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= access_write;
    held_address <= access_address;
    held_data <= access_wdata[LEN_BITS-1:0];
  end

  // Decode the address
  assign slot_index = held_address[5:2];
  assign hit_id = held_address == 10'h000;
  assign hit_params = held_address == 10'h001;
  assign hit_enable = held_address == 10'h002;
  assign hit_max_length = held_address == 10'h003;
  assign hit_commit = held_address == 10'h004;
  assign hit_slot = (held_address[11:6] == 6'h01) && ({1'b0, slot_index} < 5'(NUM_SLOTS));
  assign hit_active = (held_address[11:6] == 6'h03) && ({1'b0, slot_index} < 5'(NUM_SLOTS));
  assign hit_counter = held_address[11:8] == 4'h4;
  assign mapped = hit_id || hit_params || hit_enable || hit_max_length || hit_commit
                  || hit_slot || hit_active || hit_counter;

  // A counter is cleared in its own turn, and read in the cycle after it from
  // the counters' read register. Look the turn up a cycle ahead, from the
  // address that the access will hold, so that a clear starts from registers
  // on its way to the counters.
  assign counter_port = held_address[7:5];
  assign next_event_index = start ? access_address[4:2] : held_address[4:2];
  assign next_turn = {counter_turn[NUM_EVENTS-2:0], counter_turn[NUM_EVENTS-1]};

  always_ff @(posedge clk) begin
    in_turn <= next_turn[next_event_index];
    read_ready <= execute && in_turn;
    executed <= execute;
  end

  // Select the read value of a register in the first cycle of the access, and
  // answer from the second cycle on
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_params) begin
      read_value = PARAMS_VALUE;
    end
    if (hit_enable) begin
      read_value = 32'(cfg_enable);
    end
    if (hit_max_length) begin
      read_value = 32'(cfg_max_len);
    end
    if (hit_slot) begin
      read_value = 32'(shadow[slot_index]);
    end
    if (hit_active) begin
      read_value = 32'(active[slot_index]);
    end
  end

  ctp_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (execute && !executed),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    file_value <= read_value;
  end

  // Register the answer
  ctp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_rdata <= hit_counter ? counter_data : file_value;
    access_error <= !mapped;
  end

  // Decode the writes
  assign write_enable_reg = execute && held_write && hit_enable;
  assign write_max_length = execute && held_write && hit_max_length;
  assign commit = execute && held_write && hit_commit && held_data[0];
  assign counter_clear = complete && held_write && hit_counter;

  // Store the port enable
  ctp_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_enable_reg || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      cfg_enable <= '1;
    end else begin
      cfg_enable <= held_data[NUM_PORTS-1:0];
    end
  end

  // Store the maximum frame length
  ctp_clock_gate u_max_length_gate (
    .clk         (clk),
    .enable      (write_max_length || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (max_length_clk)
  );

  always_ff @(posedge max_length_clk) begin
    if (!rst_n) begin
      cfg_max_len <= MAX_LENGTH_RESET;
    end else begin
      cfg_max_len <= held_data;
    end
  end

  // Store the shadow slots
  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_shadow

    localparam logic [SLOT_CFG_BITS-1:0] SLOT_RESET = {LAYER_L2, 6'(2 * k)};

    logic                     write_slot;
    logic                     slot_clk;
    logic [SLOT_CFG_BITS-1:0] value;

    assign write_slot = execute && held_write && hit_slot && (slot_index == 4'(k));

    ctp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_slot || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        value <= SLOT_RESET;
      end else begin
        value <= held_data[SLOT_CFG_BITS-1:0];
      end
    end

    assign shadow[k] = value;

  end

  // Copy every shadow slot to the active set in one cycle
  ctp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if (!rst_n) begin
        active[k] <= {LAYER_L2, 6'(2 * k)};
      end else begin
        active[k] <= shadow[k];
      end
    end
  end

  assign cfg_slots = active;

endmodule
