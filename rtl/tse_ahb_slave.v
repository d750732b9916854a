// AHB-Lite slave of the register port: address decode, access checks, wait states and responses.
module tse_ahb_slave (
  input         clk_ahb,
  input         rst_ahb_n,
  input         core_reset_ahb_n,    // rst_core_n seen in clk_ahb

  input         ahb_hsel,
  input         ahb_hwrite,
  input         ahb_hready,
  input  [16:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,

  output        request_valid,
  output        request_write,
  output [14:0] request_address,
  output [31:0] request_wdata,
  input         request_ready,
  input         response_valid,
  input         response_error,
  input  [31:0] response_rdata
);

  localparam READY   = 2'd0;
  localparam DECODE  = 2'd1;
  localparam PENDING = 2'd2;
  localparam ERROR   = 2'd3;

  reg [1:0]  state;
  reg        hreadyout_q;
  reg        hresp_q;
  reg        write_q;
  reg [14:0] address_q;              // word address
  reg        form_error_q;

  wire transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire core_in_reset = ~core_reset_ahb_n;

  // ADDRESS PHASE
  always @(posedge clk_ahb)
    if (state == READY && transfer) begin
      write_q      <= ahb_hwrite;
      address_q    <= ahb_haddr[16:2];
      form_error_q <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
    end

  // MAP
  wire [8:0] register_index = address_q[8:0];

  wire tile_window      = ~address_q[14];
  wire spine_window     = address_q[14] & (address_q[13:4] == 10'd0);
  wire broadcast_window = address_q[14] & (address_q[13:9] == 5'b00011);

  wire capture_area  = ~address_q[10];
  wire table_area    = address_q[10:9] == 2'b10;
  wire register_area = address_q[10:9] == 2'b11;

  wire control_registers = register_index[8:2] == 7'd0;
  wire status_registers  = (register_index >= 9'd4) & (register_index <= 9'd13);
  wire scale_registers   = register_index[8:4] == 5'b00001;
  wire base_registers    = register_index[8:7] == 2'b01;

  wire tile_writable = register_area & (control_registers | scale_registers | base_registers);
  wire tile_readable = tile_writable | (register_area & status_registers);

  wire tile_allowed = write_q ? (table_area | tile_writable) : (capture_area | table_area | tile_readable);

  // Spine words 0 to 11 are mapped, 1, 6 and 7 read only, 11 write only
  wire [3:0] spine_index    = address_q[3:0];
  wire       spine_mapped   = spine_index <= 4'd11;
  wire       spine_readonly = (spine_index == 4'd1) | (spine_index == 4'd6) | (spine_index == 4'd7);
  wire       spine_allowed  = spine_mapped & (write_q ? ~spine_readonly : (spine_index != 4'd11));

  wire map_allowed = (tile_window & tile_allowed)
                   | (broadcast_window & write_q & tile_writable)
                   | (spine_window & spine_allowed);

  // VALUE CHECKS
  wire [4:0] replay_length     = ahb_hwdata[4:0];
  wire       iteration_refused = (register_index == 9'd0) & (ahb_hwdata[5:0] == 6'd0);
  wire       length_refused    = (register_index == 9'd3) & ((replay_length == 5'd0) | (replay_length > 5'd16));
  wire       value_refused     = write_q & register_area & (iteration_refused | length_refused);

  wire decode_error = form_error_q | ~map_allowed | value_refused;

  // RESPONSE
  reg [1:0] next_state;

  always @(*) begin
    next_state = state;
    case (state)
      READY:
        if (transfer)
          next_state = DECODE;
      DECODE:
        if (decode_error | core_in_reset)
          next_state = ERROR;
        else if (request_ready)
          next_state = PENDING;
      PENDING:
        if (core_in_reset | (response_valid & response_error))
          next_state = ERROR;
        else if (response_valid)
          next_state = READY;
      ERROR:
        next_state = READY;
    endcase
  end

  always @(posedge clk_ahb)
    if (!rst_ahb_n)
      state <= READY;
    else
      state <= next_state;

  // OUTPUT REGISTERS
  // rst_ahb_n sets and clears these two flops asynchronously, so that ahb_hreadyout is high from the moment the
  // reset is asserted, as AMBA requires, and both ports still come straight from a register. rst_ahb_n is released
  // synchronously to clk_ahb. ahb_hresp stays high in the cycle after ERROR, the second cycle of the response.
  always @(posedge clk_ahb or negedge rst_ahb_n)
    if (!rst_ahb_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      hreadyout_q <= next_state == READY;
      hresp_q     <= (next_state == ERROR) | (state == ERROR);
    end

  assign request_valid   = (state == DECODE) & ~decode_error & ~core_in_reset;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = ahb_hwdata;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = response_rdata;

endmodule
