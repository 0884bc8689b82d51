// ---------------------------------------------------------------------------
// ers_ahb_master.sv  AHB-Lite master on the fabric clock
// ---------------------------------------------------------------------------

module ers_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import ers_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int         WAIT_LIMIT = 16;

  // ---------------------------------------------------------------------------
  // Settings and results
  // ---------------------------------------------------------------------------

  bit          check_waits = 1;
  int          most_waits;
  int          last_waits;
  int unsigned accesses;

  // Another slave's data phase holds the bus while this is set
  bit          bus_held;
  bit          read_phase;

  // A master on a reset of its own keeps driving while fab_rst_n is low
  bit          separate_reset = 0;

  assign ahb_hready = ahb_hreadyout && !bus_held;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    bus_held   = 1'b0;
    read_phase = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Read data is zero outside an OKAY read answer
  // ---------------------------------------------------------------------------

  // The outputs are judged only once the first fabric reset has reached the
  // slave's registers, because a netlist starts from random flop values.
  int  reset_edges = 0;
  bit  reset_acted = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n && reset_edges < 3)
      reset_edges <= reset_edges + 1;
    if (reset_edges >= 3)
      reset_acted <= 1'b1;
  end

  always @(posedge fab_clk)
    if (reset_acted && ahb_hrdata != 0 && !(read_phase && ahb_hreadyout && !ahb_hresp))
      fail($sformatf("ahb_hrdata is 0x%08h outside a read answer", ahb_hrdata));

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
  endtask

  task automatic drive_address(bit write, logic [11:0] address, logic [2:0] size);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  // Waits for the edge that takes the address phase, with the bus held first
  task automatic take_address(int held, output bit abandoned);
    abandoned = 0;
    if (held > 0) begin
      bus_held = 1'b1;
      repeat (held) begin
        @(posedge fab_clk);
        if (!fab_rst_n && !separate_reset) begin
          bus_held  = 1'b0;
          abandoned = 1;
          return;
        end
      end
      @(negedge fab_clk);
      bus_held = 1'b0;
    end
    do begin
      @(posedge fab_clk);
      if (!fab_rst_n && !separate_reset) begin
        abandoned = 1;
        return;
      end
    end while (!ahb_hready);
  endtask

  // Waits for the answer of the data phase under way
  task automatic finish_data(output logic [31:0] rdata, output bit error,
                             output bit abandoned);
    int waits;
    bit first_error;
    waits       = 0;
    first_error = 0;
    abandoned   = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n && !separate_reset) begin
        abandoned = 1;
        break;
      end
      if (ahb_hreadyout)
        break;
      if (first_error && !ahb_hresp)
        fail("ahb_hresp fell inside an ERROR answer");
      first_error = ahb_hresp;
      waits++;
      if (waits > 400)
        fail("AHB transfer never answered");
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (abandoned)
      return;
    if (error && !first_error)
      fail("ERROR answer without its first cycle");
    if (!error && first_error)
      fail("ERROR answer ended with ahb_hresp low");
    last_waits = waits;
    if (waits > most_waits)
      most_waits = waits;
    if (check_waits && waits > WAIT_LIMIT + (error ? 1 : 0))
      fail($sformatf("AHB transfer took %0d wait states", waits));
    accesses++;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata,
                        output bit error, output bit abandoned, input int held = 0);
    rdata = '0;
    error = 0;
    @(negedge fab_clk);
    drive_address(write, address, size);
    take_address(held, abandoned);

    // The slave may still take an address phase at the first edge that sees
    // the pin low, so it keeps its write data like a master whose own reset
    // is synchronized.
    if (abandoned) begin
      @(negedge fab_clk);
      drive_idle();
      ahb_hwdata = write ? wdata : $urandom;
      @(negedge fab_clk);
      ahb_hwdata = $urandom;
      return;
    end
    @(negedge fab_clk);
    drive_idle();
    ahb_hwdata = write ? wdata : $urandom;
    read_phase = !write;
    finish_data(rdata, error, abandoned);
    @(negedge fab_clk);
    read_phase = 1'b0;
    ahb_hwdata = $urandom;
  endtask

  // Second address phase rides on the first data phase
  task automatic access_pair(input bit write_a, input logic [11:0] address_a,
                             input logic [31:0] wdata_a,
                             input bit write_b, input logic [11:0] address_b,
                             input logic [31:0] wdata_b,
                             output logic [31:0] rdata_a, output logic [31:0] rdata_b,
                             output bit error_a, output bit error_b);
    bit abandoned;
    @(negedge fab_clk);
    drive_address(write_a, address_a, 3'd2);
    take_address(0, abandoned);
    @(negedge fab_clk);
    drive_address(write_b, address_b, 3'd2);
    ahb_hwdata = write_a ? wdata_a : $urandom;
    read_phase = !write_a;
    finish_data(rdata_a, error_a, abandoned);
    @(negedge fab_clk);
    drive_idle();
    ahb_hwdata = write_b ? wdata_b : $urandom;
    read_phase = !write_b;
    finish_data(rdata_b, error_b, abandoned);
    @(negedge fab_clk);
    read_phase = 1'b0;
    ahb_hwdata = $urandom;
  endtask

  // IDLE or BUSY with the slave selected gets a zero-wait OKAY
  task automatic idle_transfer(input logic [1:0] htrans, input logic [11:0] address);
    @(negedge fab_clk);
    drive_address(1'b1, address, 3'd2);
    ahb_htrans = htrans;
    @(posedge fab_clk);
    @(negedge fab_clk);
    drive_idle();
    ahb_hwdata = $urandom;
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("htrans %0d was not answered with a zero-wait OKAY", htrans));
  endtask

endmodule
