// Cymbal-CTP shared constants
package ctp_pkg;

  // block size
  localparam int NUM_PORTS = 8;
  localparam int NUM_CHANNELS = 2;
  localparam int NUM_SLOTS = 16;

  // beat and frame
  localparam int BEAT_BITS = 128;
  localparam int BEAT_BYTES = 16;
  localparam int LEN_BITS = 14;

  // lookup
  localparam int KEY_BITS = 192;
  localparam int KEY_WORDS = 12;
  localparam int TRACKER_SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int PORT_BITS = 3;
  localparam int TAG_BITS = 8;
  localparam int VERDICT_BITS = 46;
  localparam int DESC_BITS = 45;

  // extractor slot configuration: layer in [7:6], byte offset in [5:0]
  localparam int SLOT_CFG_BITS = 8;
  localparam logic [1:0] LAYER_L2 = 2'd0;
  localparam logic [1:0] LAYER_L3 = 2'd1;
  localparam logic [1:0] LAYER_L4 = 2'd2;
  localparam logic [1:0] LAYER_OFF = 2'd3;

  // holding buffer
  localparam int BUFFER_BEATS = 128;
  localparam int BUFFER_ADDR_BITS = 7;

  // per-port events, one bit each in event_pulse
  localparam int EVENT_FRAME_IN = 0;
  localparam int EVENT_FRAME_OUT = 1;
  localparam int EVENT_LOOKUP = 2;
  localparam int EVENT_CANCEL = 3;
  localparam int EVENT_STOMP = 4;
  localparam int EVENT_DROP_ERROR = 5;
  localparam int EVENT_DROP_RESOURCE = 6;
  localparam int EVENT_DROP_VERDICT = 7;
  localparam int NUM_EVENTS = 8;

  // scan chains
  localparam int PORT_CHAINS = 2;
  localparam int TOP_CHAINS = 19;

  // configuration at reset
  localparam logic [LEN_BITS-1:0] MAX_LENGTH_RESET = LEN_BITS'(1518);

  function automatic logic [NUM_SLOTS*SLOT_CFG_BITS-1:0] slots_reset();
    for (int k = 0; k < NUM_SLOTS; k++) begin
      slots_reset[k*SLOT_CFG_BITS +: SLOT_CFG_BITS] = {LAYER_L2, 6'(2 * k)};
    end
  endfunction

endpackage
