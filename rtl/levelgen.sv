module levelgen
  import levelgen_pkg::*;
(
  // Clock, reset and register clock phase
  input  logic clk,
  input  logic cfg_phase,
  input  logic rst_n,
  output logic irq,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingest stream
  input  logic [511:0] s_ingest_tdata,
  input  logic [3:0] s_ingest_tuser,
  input  logic s_ingest_tlast,
  input  logic s_ingest_tvalid,
  output logic s_ingest_tready,

  // Level stream
  output logic [63:0] m_level_tdata,
  output logic [7:0] m_level_tkeep,
  output logic m_level_tlast,
  output logic m_level_tvalid,
  input  logic m_level_tready,

  // Value stream
  output logic [511:0] m_value_tdata,
  output logic [63:0] m_value_tkeep,
  output logic m_value_tlast,
  output logic m_value_tvalid,
  input  logic m_value_tready,

  // Register port
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
