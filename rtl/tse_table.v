// Occurrence table: capture lookups, host accesses and the clear after reset.
module tse_table (
  input             clk,
  input             rst_n,
  output reg        cleared,         // every entry holds zero
  input             lookup_start,    // read the entry in the next cycle
  input      [7:0]  lookup_index,
  input      [23:0] tag,             // signature[31:8], held from the read to the write
  input      [15:0] scale,
  output reg        collision,       // the entry held another signature
  output reg        update_done,     // the write cycle of a lookup, written or not
  output reg [1:0]  update_cycles,   // from the read to the write, both counted
  input             access_request,  // held until access_done
  input             access_write,
  input             access_high,     // high word of the entry
  input      [7:0]  access_index,
  input      [31:0] access_wdata,
  output reg        access_done,
  output     [31:0] access_rdata
);

  // MEMORY PORT
  reg        port_ce;
  reg        port_we;
  reg [7:0]  port_addr;
  reg [63:0] port_wdata;
  wire [63:0] entry;

  tse_sram_256x64 u_memory (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (entry)
  );

  // CLEAR AFTER RESET
  reg       clearing;
  reg [7:0] clear_index;

  always @(posedge clk)
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
      cleared <= 1'b0;
    end else begin
      if (clear_index == 8'd255)
        clearing <= 1'b0;
      if (clearing)
        clear_index <= clear_index + 8'd1;
      cleared <= ~clearing;
    end

  // LOOKUP
  // The read, the compare and the write hold the port for three cycles, so a
  // host access never falls between the read and the write of an update.
  reg lookup_read;
  reg lookup_compare;

  wire [23:0] entry_tag = entry[62:39];
  wire [22:0] count = entry[38:16];
  wire        hit = entry[63] & (entry_tag == tag);
  wire        collide = entry[63] & ~hit;
  wire [22:0] count_next = (&count) ? count : count + 23'd1;
  wire [63:0] updated_entry = hit ? {1'b1, tag, count_next, entry[15:0]} : {1'b1, tag, 23'd1, scale};

  always @(posedge clk)
    if (!rst_n) begin
      lookup_read <= 1'b0;
      lookup_compare <= 1'b0;
      collision <= 1'b0;
      update_done <= 1'b0;
    end else begin
      lookup_read <= lookup_start;
      lookup_compare <= lookup_read;
      collision <= lookup_compare & collide;
      update_done <= lookup_compare;
    end

  always @(posedge clk)
    if (lookup_start)
      update_cycles <= 2'd1;
    else if (lookup_read | lookup_compare)
      update_cycles <= update_cycles + 2'd1;

  // HOST ACCESS
  // A low-word write is held and completes at once, and a high-word write
  // writes the whole entry with the held low word.
  reg [31:0] low_word;
  reg        access_busy;
  reg        access_reading;

  wire port_taken = clearing | lookup_start | lookup_read | lookup_compare;
  wire low_write = access_write & ~access_high;
  wire access_new = access_request & ~access_busy;
  wire access_go = access_new & ~low_write & ~port_taken;
  wire access_start = access_go | (access_new & low_write);

  always @(posedge clk)
    if (!rst_n)
      low_word <= 32'd0;
    else if (access_new & low_write)
      low_word <= access_wdata;

  always @(posedge clk)
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_reading <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_reading <= access_go & ~access_write;
      access_done <= (access_start & access_write) | access_reading;
      if (access_done)
        access_busy <= 1'b0;
      else if (access_start)
        access_busy <= 1'b1;
    end

  assign access_rdata = access_high ? entry[63:32] : entry[31:0];

  // PORT REGISTERS
  always @(posedge clk)
    if (!rst_n)
      port_ce <= 1'b0;
    else
      port_ce <= clearing | lookup_start | (lookup_compare & ~collide) | access_go;

  always @(posedge clk)
    if (clearing) begin
      port_we <= 1'b1;
      port_addr <= clear_index;
      port_wdata <= 64'd0;
    end else if (lookup_start) begin
      port_we <= 1'b0;
      port_addr <= lookup_index;
    end else if (lookup_compare) begin
      port_we <= 1'b1;
      port_wdata <= updated_entry;
    end else if (access_go) begin
      port_we <= access_write;
      port_addr <= access_index;
      port_wdata <= {access_wdata, low_word};
    end

endmodule
