module ccb
  import ccb_pkg::*;
#(
  parameter int INV_TRACKER_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 preset_n,
  input  logic                 scan_en,

  // local requests toward the far home
  input  logic                 l2_out0_valid,
  output logic                 l2_out0_ready,
  input  logic [BEAT_BITS-1:0] l2_out0_data,

  // local responses toward the far requester
  input  logic                 l2_out1_valid,
  output logic                 l2_out1_ready,
  input  logic [BEAT_BITS-1:0] l2_out1_data,

  // far requests into the home L2
  output logic                 l2_in0_valid,
  input  logic                 l2_in0_ready,
  output logic [BEAT_BITS-1:0] l2_in0_data,

  // responses for local requests
  output logic                 l2_in1_valid,
  input  logic                 l2_in1_ready,
  output logic [BEAT_BITS-1:0] l2_in1_data,

  // write-notify and release
  input  logic                 l2_wnotify_valid,
  output logic                 l2_wnotify_ready,
  input  logic [47:0]          l2_wnotify_data,
  output logic                 l2_release_valid,
  input  logic                 l2_release_ready,
  output logic [15:0]          l2_release_data,

  // invalidate and acknowledgment
  output logic                 l2_inval_valid,
  input  logic                 l2_inval_ready,
  output logic [47:0]          l2_inval_data,
  input  logic                 l2_iack_valid,
  output logic                 l2_iack_ready,
  input  logic [15:0]          l2_iack_data,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

endmodule
