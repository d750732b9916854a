// Register bus from the crossing to the tiles' cfg ports, one tile or all eight at once.
module tse_reg_bus (
  input         clk,
  input         rst_n,

  input         start,
  input         write,
  input         broadcast,
  input  [2:0]  tile,
  input  [10:0] address,
  input  [31:0] wdata,
  output        done,
  output [31:0] rdata,

  output [7:0]  cfg_valid,
  output        cfg_write,
  output [10:0] cfg_addr,
  output [31:0] cfg_wdata,
  input  [7:0]  cfg_ready_seen,
  input  [7:0]  cfg_rvalid_seen,
  input  [31:0] cfg_rdata_seen
);

  reg [7:0]  send_pending;
  reg [7:0]  response_pending;
  reg [7:0]  cfg_valid_q;
  reg        cfg_write_q;
  reg [10:0] cfg_addr_q;
  reg [31:0] cfg_wdata_q;
  reg        done_q;
  reg [31:0] rdata_q;

  wire [7:0] target       = broadcast ? 8'hFF : (8'd1 << tile);
  wire [7:0] issue        = send_pending & cfg_ready_seen;
  wire [7:0] still_waited = response_pending & ~cfg_rvalid_seen;

  // REQUESTS
  // Each tile is sent the request as soon as its own cfg_ready is seen high
  always @(posedge clk)
    if (!rst_n) begin
      send_pending     <= 8'd0;
      response_pending <= 8'd0;
      cfg_valid_q      <= 8'd0;
      done_q           <= 1'b0;
    end else begin
      cfg_valid_q <= issue;
      done_q      <= (response_pending != 8'd0) & (still_waited == 8'd0);
      if (start) begin
        send_pending     <= target;
        response_pending <= target;
      end else begin
        send_pending     <= send_pending & ~issue;
        response_pending <= still_waited;
      end
    end

  always @(posedge clk)
    if (start) begin
      cfg_write_q <= write;
      cfg_addr_q  <= address;
      cfg_wdata_q <= wdata;
    end

  // RESPONSES
  // Only the addressed tile answers a read, and the band's read data is zero outside a response. The register loads
  // in every cycle and holds the read data in the cycle of done, which follows the response.
  always @(posedge clk)
    rdata_q <= cfg_rdata_seen;

  assign done      = done_q;
  assign rdata     = rdata_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
