// Partition under scan shift
module scan_shift_dut (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  ctp_port dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .mac_valid    (1'b0),
    .mac_start    (1'b0),
    .mac_end      (1'b0),
    .mac_error    (1'b0),
    .mac_bytes    ('0),
    .mac_data     ('0),
    .tx_valid     (),
    .tx_start     (),
    .tx_end       (),
    .tx_error     (),
    .tx_bytes     (),
    .tx_data      (),
    .tx_desc      (),
    .req_valid    (),
    .req_slot     (),
    .req_key      (),
    .req_grant    (1'b0),
    .cancel_valid (),
    .cancel_slot  (),
    .cancel_done  (1'b0),
    .rsp_valid    ('0),
    .rsp_slot     ('0),
    .rsp_verdict  ('0),
    .cfg_enable   (1'b0),
    .cfg_max_len  ('0),
    .cfg_slots    ('0),
    .event_pulse  ()
  );

  assign scan_out[18:2] = '0;

endmodule
