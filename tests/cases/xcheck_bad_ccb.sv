// the ports of ccb around a loopback entry whose valid flop has no reset
module ccb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         scan_en,

  input  logic         l2_out0_valid,
  output logic         l2_out0_ready,
  input  logic [319:0] l2_out0_data,
  input  logic         l2_out1_valid,
  output logic         l2_out1_ready,
  input  logic [319:0] l2_out1_data,
  output logic         l2_in0_valid,
  input  logic         l2_in0_ready,
  output logic [319:0] l2_in0_data,
  output logic         l2_in1_valid,
  input  logic         l2_in1_ready,
  output logic [319:0] l2_in1_data,

  input  logic         l2_wnotify_valid,
  output logic         l2_wnotify_ready,
  input  logic [47:0]  l2_wnotify_data,
  output logic         l2_release_valid,
  input  logic         l2_release_ready,
  output logic [15:0]  l2_release_data,
  output logic         l2_inval_valid,
  input  logic         l2_inval_ready,
  output logic [47:0]  l2_inval_data,
  input  logic         l2_iack_valid,
  output logic         l2_iack_ready,
  input  logic [15:0]  l2_iack_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic         ready;
  logic         entry_valid;
  logic [319:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  // loopback entry
  always_ff @(posedge clk) begin
    if (l2_out0_valid && ready) begin
      entry_valid <= 1'b1;
      entry_data <= l2_out0_data;
    end else if (entry_valid && l2_in0_ready) begin
      entry_valid <= 1'b0;
    end
  end

  assign l2_out0_ready = ready;
  assign l2_out1_ready = ready;
  assign l2_wnotify_ready = ready;
  assign l2_iack_ready = ready;
  assign l2_in0_valid = entry_valid;
  assign l2_in0_data = entry_data;
  assign l2_in1_valid = 1'b0;
  assign l2_in1_data = '0;
  assign l2_release_valid = 1'b0;
  assign l2_release_data = '0;
  assign l2_inval_valid = 1'b0;
  assign l2_inval_data = '0;

  // APB
  always_ff @(posedge pclk) begin
    if (!preset_n)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel && apb_penable && !apb_pready;
  end

  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;

endmodule
