// Matheson-MDA top

module mda_top
  import mda_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  input  logic host_in_valid,
  output logic host_in_ready,
  input  logic [255:0] host_in_data,
  input  logic [7:0] host_in_tag,
  input  logic [23:0] host_in_offset,
  input  logic [5:0] host_in_length,
  input  logic host_in_kind,
  input  logic [4:0] host_in_nsid,
  input  logic host_in_last,

  output logic host_out_valid,
  input  logic host_out_ready,
  output logic [255:0] host_out_data,
  output logic [7:0] host_out_tag,
  output logic [23:0] host_out_offset,
  output logic [5:0] host_out_length,
  output logic host_out_kind,
  output logic host_out_last,
  output logic host_out_error,

  input  logic buf_in_valid,
  output logic buf_in_ready,
  input  logic [255:0] buf_in_data,
  input  logic [7:0] buf_in_tag,
  input  logic [23:0] buf_in_offset,
  input  logic [5:0] buf_in_length,
  input  logic buf_in_kind,
  input  logic [4:0] buf_in_nsid,
  input  logic buf_in_last,

  output logic buf_out_valid,
  input  logic buf_out_ready,
  output logic [255:0] buf_out_data,
  output logic [7:0] buf_out_tag,
  output logic [23:0] buf_out_offset,
  output logic [5:0] buf_out_length,
  output logic buf_out_kind,
  output logic buf_out_last,
  output logic buf_out_error,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
