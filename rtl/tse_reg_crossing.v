// Register access crossing between clk_ahb and clk_core by request and acknowledge toggles.
module tse_reg_crossing (
  // AHB half
  input         clk_ahb,
  input         ahb_reset_ahb_n,     // rst_ahb_n seen in clk_ahb
  input         core_reset_ahb_n,    // rst_core_n seen in clk_ahb
  input         request_valid,
  input         request_write,
  input  [14:0] request_address,     // word address
  input  [31:0] request_wdata,
  output        request_ready,
  output        response_valid,
  output        response_error,
  output [31:0] response_rdata,

  // Core half
  input         clk_core,
  input         core_reset_n,        // rst_core_n seen in clk_core
  output        access_valid,
  output        access_write,
  output [14:0] access_address,
  output [31:0] access_wdata,
  input         access_done,
  input         access_error,
  input  [31:0] access_rdata
);

  // AHB HALF
  // Both resets reach this half through synchronizers that assert and release on clk_ahb. Either one drops a
  // waiting request and its response. The toggles are cleared by the core reset alone: an AHB reset leaves the
  // request toggle as it is, so the core half never sees it turn without a request, and an access that the core
  // half has taken still ends with its acknowledge, which holds off the next request until it arrives.
  //
  // A request is taken into the held registers at one clk_ahb edge (take) and sent, by turning the request toggle,
  // three edges later. The synchronizer shows the value that rst_ahb_n had at an edge to the logic two edges later,
  // so the staged request reaches the send edge only if the pin was high at the take edge, and is sent only if it
  // was high at the edge after the take too; otherwise the AHB reset drops it. The slave's state takes rst_ahb_n
  // at the first edge after its fall and this half two edges later, so a request taken at an edge after the fall
  // can hold data that the master drove in reset, or, where the fall comes close to an edge and the state bits
  // take it at different edges, the address of an earlier access. Such a take comes after the fall, and the pin is
  // low at the edge after it. A reset that falls later leaves the request to be done on the core side with the
  // data of its data phase. The held registers keep their values from the take until the acknowledge, so the
  // toggle never turns with values of an earlier request.

  wire ahb_half_reset_n = ahb_reset_ahb_n & core_reset_ahb_n;

  reg         request_toggle;
  reg  [2:0]  staged;                // one hot: taken one, two or three edges ago
  reg         waiting;
  reg         request_write_held;
  reg  [14:0] request_address_held;
  reg  [31:0] request_wdata_held;
  reg         response_pulse;
  reg         response_error_held;
  reg  [31:0] response_rdata_held;
  wire        acknowledge_synced;
  wire        acknowledge_toggle;    // from the core half
  wire        core_error;            // from the core half
  wire [31:0] core_rdata;            // from the core half

  tse_sync_2ff u_acknowledge_sync (
    .clk (clk_ahb),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  // An acknowledge still to come, for an access that an AHB reset dropped here or a stale one after a short core
  // reset, holds off the next request until it arrives
  wire toggles_equal = request_toggle == acknowledge_synced;
  wire arrival       = waiting & toggles_equal;

  assign request_ready = ahb_half_reset_n & ~waiting & (staged == 3'b000) & toggles_equal;

  wire take = request_valid & request_ready;
  wire send = staged[2] & ahb_half_reset_n;

  always @(posedge clk_ahb)
    if (!ahb_half_reset_n) begin
      staged         <= 3'b000;
      waiting        <= 1'b0;
      response_pulse <= 1'b0;
    end else begin
      staged         <= {staged[1:0], take};
      response_pulse <= arrival;
      if (send)
        waiting <= 1'b1;
      else if (arrival)
        waiting <= 1'b0;
    end

  always @(posedge clk_ahb)
    if (!core_reset_ahb_n)
      request_toggle <= 1'b0;
    else if (send)
      request_toggle <= ~request_toggle;

  // Held from the take until the acknowledge returns
  always @(posedge clk_ahb)
    if (take) begin
      request_write_held   <= request_write;
      request_address_held <= request_address;
      request_wdata_held   <= request_wdata;
    end

  // Result taken from the core half once its acknowledge is through the synchronizer
  always @(posedge clk_ahb)
    if (arrival) begin
      response_error_held <= core_error;
      response_rdata_held <= core_rdata;
    end

  assign response_valid = response_pulse;
  assign response_error = response_error_held;
  assign response_rdata = response_rdata_held;

  // CORE HALF
  // The core reset clears the acknowledge toggle. The AHB half sees that reset through its own synchronizer no
  // later than the turned toggle through the acknowledge's: the toggle turns after the reset, and its arrival takes
  // one more register (response_pulse). The slave answers a pending access with ERROR when it sees the core reset,
  // ahead of a response in the same cycle, so the old result is never given as OKAY.

  reg        request_seen;
  reg        armed;
  reg        busy;
  reg        reply;
  reg        acknowledge;
  reg        access_pulse;
  reg        access_write_held;
  reg [14:0] access_address_held;
  reg [31:0] access_wdata_held;
  reg        core_error_held;
  reg [31:0] core_rdata_held;
  wire       request_synced;

  tse_sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_synced)
  );

  // Armed is cleared by the core reset and set once the request toggle is seen low. It keeps
  // requests from starting an access during the reset, and after a short core reset keeps a
  // toggle that the AHB half has not yet cleared from being taken for a new request.
  wire new_request = armed & ~busy & (request_synced != request_seen);

  always @(posedge clk_core)
    if (!core_reset_n) begin
      request_seen <= 1'b0;
      armed        <= 1'b0;
      reply        <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!request_synced)
        armed <= 1'b1;
      if (new_request) begin
        request_seen <= request_synced;
        reply        <= 1'b1;
      end else if (access_done & reply) begin
        reply       <= 1'b0;
        acknowledge <= ~acknowledge;
      end
    end

  // Only the core reset ends an access. One that an AHB reset caught finishes, and the AHB half drops its response.
  always @(posedge clk_core)
    if (!core_reset_n) begin
      busy         <= 1'b0;
      access_pulse <= 1'b0;
    end else begin
      access_pulse <= new_request;
      if (new_request)
        busy <= 1'b1;
      else if (access_done)
        busy <= 1'b0;
    end

  always @(posedge clk_core)
    if (new_request) begin
      access_write_held   <= request_write_held;
      access_address_held <= request_address_held;
      access_wdata_held   <= request_wdata_held;
    end

  always @(posedge clk_core)
    if (access_done & reply) begin
      core_error_held <= access_error;
      core_rdata_held <= access_rdata;
    end

  assign acknowledge_toggle = acknowledge;
  assign core_error         = core_error_held;
  assign core_rdata         = core_rdata_held;
  assign access_valid       = access_pulse;
  assign access_write       = access_write_held;
  assign access_address     = access_address_held;
  assign access_wdata       = access_wdata_held;

endmodule
