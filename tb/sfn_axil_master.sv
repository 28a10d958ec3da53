`timescale 1ns/1ps
// AXI4-Lite master on cfg_clk: drives 1 ns after the edge, samples at the falling edge
module sfn_axil_master (
  input  logic        cfg_clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 64;

  int errors = 0;
  int writes = 0;
  int reads = 0;

  bit trace = 0;

  always @(negedge cfg_clk)
    if (trace)
      $display("[%0t] axil aw %b/%b %03h w %b/%b b %b/%b %0d ar %b/%b %03h r %b/%b %08h %0d", $time,
               awvalid, awready, awaddr, wvalid, wready, bvalid, bready, bresp, arvalid, arready, araddr,
               rvalid, rready, rdata, rresp);

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;
    @(posedge cfg_clk);
    #1;
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 1;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    cycles = 0;
    response = 2'b00;
    forever begin
      @(negedge cfg_clk);
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      if (bvalid && bready) begin
        response = bresp;
        response_done = 1;
      end
      @(posedge cfg_clk);
      #1;
      if (address_done)
        awvalid = 0;
      if (data_done)
        wvalid = 0;
      if (response_done) begin
        bready = 0;
        break;
      end
      if (++cycles > TIMEOUT_CYCLES) begin
        errors++;
        $display("[%0t] AXI4-Lite write of %03h got no response", $time, address);
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        response = 2'b11;
        break;
      end
    end
    writes++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int cycles;
    @(posedge cfg_clk);
    #1;
    araddr = address;
    arvalid = 1;
    rready = 1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    forever begin
      @(negedge cfg_clk);
      if (arvalid && arready)
        address_done = 1;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        data_done = 1;
      end
      @(posedge cfg_clk);
      #1;
      if (address_done)
        arvalid = 0;
      if (data_done) begin
        rready = 0;
        break;
      end
      if (++cycles > TIMEOUT_CYCLES) begin
        errors++;
        $display("[%0t] AXI4-Lite read of %03h got no response", $time, address);
        arvalid = 0;
        rready = 0;
        data = 32'hDEAD_DEAD;
        response = 2'b11;
        break;
      end
    end
    reads++;
  endtask

  // Valid held during a reset, to show that nothing is taken
  task automatic probe(input bit on);
    @(posedge cfg_clk);
    #1;
    awvalid = on;
    wvalid = on;
    arvalid = on;
    awaddr = 12'h00C;
    araddr = 12'h000;
    wdata = 32'h0000_0077;
    wstrb = 4'hF;
    bready = 0;
    rready = 0;
  endtask

endmodule
