// Top level under scan shift
module scan_shift_dut (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  cymbal_ctp dut (
    .clk_core         (clock),
    .rst_core_n       (1'b1),
    .clk_fabric       (clock),
    .rst_fabric_n     (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mac_valid        ('0),
    .mac_start        ('0),
    .mac_end          ('0),
    .mac_error        ('0),
    .mac_bytes        ('0),
    .mac_data         ('0),
    .tx_valid         (),
    .tx_start         (),
    .tx_end           (),
    .tx_error         (),
    .tx_bytes         (),
    .tx_data          (),
    .tx_desc          (),
    .lkp_req_valid    (),
    .lkp_req_ready    ('0),
    .lkp_req_tag      (),
    .lkp_req_key      (),
    .lkp_cancel_valid (),
    .lkp_cancel_tag   (),
    .lkp_rsp_valid    ('0),
    .lkp_rsp_ready    (),
    .lkp_rsp_tag      ('0),
    .lkp_rsp_verdict  ('0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       ()
  );

endmodule
