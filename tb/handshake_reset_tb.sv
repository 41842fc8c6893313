// Port reset against the core side of the register handshake, watched inside the design
module handshake_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 4.35;
  localparam real REG_HALF_NS = 20.0;
  localparam logic [7:0] GAIN = 8'h04;
  localparam logic [7:0] CENTRE = 8'h03;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_ready;
  logic        disp_valid;
  logic [31:0] disp_data;
  logic [1:0]  disp_beam;
  logic        disp_fault;
  logic        disp_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cbt dut (.*);

  always #(CLK_HALF_NS) clk = !clk;
  initial #(3.1) forever #(REG_HALF_NS) reg_clk = !reg_clk;

  int errors = 0;
  int write_strobes = 0;
  bit monitor_on = 1'b0;
  realtime clk_rise = -1.0;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    errors++;
  endtask

  // Core strobes
  // The write strobe, the access and both levels of the core side may change only at a clk edge, whatever
  // reg_rst_n does, because they reach the write enables and clock gates of registers that reg_rst_n leaves
  // alone. Zero-delay simulation cannot show a setup window, but it shows a change between edges.
  always @(posedge clk) begin
    clk_rise = $realtime;
    if (dut.u_regs.write)
      write_strobes++;
  end

  always @(dut.u_regs.write or dut.u_regs.access or dut.u_regs.req_seen or dut.u_regs.ack_level)
    if (monitor_on && $realtime != clk_rise)
      fail($sformatf("core side changed %0.2f ns after a clk edge (write %b, access %b, req_seen %b, ack_level %b)",
                     $realtime - clk_rise, dut.u_regs.write, dut.u_regs.access, dut.u_regs.req_seen,
                     dut.u_regs.ack_level));

  // Register master, which drops its request when reg_rst_n falls
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    value = 'x;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        value = reg_rdata;
        @(negedge reg_clk);
        break;
      end
    end
    reg_req = 1'b0;
  endtask

  // reg_rst_n falls between two clk edges, first in the cycle in which a GAIN write fires, then in a cycle in
  // which a performed CENTRE write still holds both levels high. Each register must end at the old or the new
  // value, and no write may fire twice.
  logic [7:0]  addresses [2] = '{GAIN, CENTRE};
  logic [31:0] old_values [2] = '{32'h0008_0000, 32'h0000_0123};
  logic [31:0] new_values [2] = '{32'h000F_FFFF, 32'h0000_0456};

  initial begin
    logic [31:0] value;
    int strobes;

    repeat (8) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    monitor_on = 1'b1;

    for (int i = 0; i < 2; i++) begin
      access(1'b1, addresses[i], old_values[i], value);
      strobes = write_strobes;
      fork
        access(1'b1, addresses[i], new_values[i], value);
        begin
          if (i == 0)
            wait (dut.u_regs.write);
          else
            wait (dut.u_regs.ack_level && dut.u_regs.req_seen);
          @(negedge clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge reg_clk);
      strobes = write_strobes - strobes;
      access(1'b0, addresses[i], '0, value);
      if (strobes > 1)
        fail($sformatf("write of 0x%02h fired %0d times around reg_rst_n", addresses[i], strobes));
      if (value !== (strobes == 1 ? new_values[i] : old_values[i]))
        fail($sformatf("register 0x%02h reads %08h after reg_rst_n in its write, with %0d write strobes",
                       addresses[i], value, strobes));
    end

    if (errors == 0) begin
      $display("reg_rst_n inside a write: the core side changed only at clk edges, and no write fired twice");
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    fail("watchdog");
    $finish;
  end

endmodule
