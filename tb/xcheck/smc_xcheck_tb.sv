// Four-state bench: after reset no control output of smc_top is unknown.
`timescale 1ps / 1ps

module smc_xcheck_tb;

  // CLOCKS
  localparam int CORE_HALF = 625;
  localparam int FABRIC_HALF = 1250;
  localparam int LANE_HALF = 640;
  localparam int SETTLE_CYCLES = 4;
  localparam int TX_SETTLE_CYCLES = 8;
  localparam logic [63:0] LINE_FILL = 64'hA5C3_5A3C_0FF0_9669;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic [7:0] tx_clk = '0;
  logic [7:0] rx_clk;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fab = ~clk_fab;

  // Each lane starts at its own phase. RX samples the looped-back TX word half a lane cycle later.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #(97 * lane + 13);
      forever begin
        tx_clk[lane] = ~tx_clk[lane];
        #(LANE_HALF);
      end
    end
    assign rx_clk[lane] = ~tx_clk[lane];
  end

  // RESETS AND INPUTS
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [7:0] rx_rst_n = '0;
  logic [7:0] tx_rst_n = '0;

  logic         pe_req_valid = 1'b0;
  logic [127:0] pe_req_data = 'x;
  logic         pe_rsp_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;

  // OUTPUTS
  logic         pe_req_ready;
  logic         pe_rsp_valid;
  logic [127:0] pe_rsp_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [31:0]  scan_out;
  logic [511:0] tx_bus;
  logic [511:0] rx_bus;

  // Loopback. A SerDes never delivers unknown bits, so a lane word that is still unknown (before the TX
  // output register has been loaded) reaches RX as a fixed pattern.
  for (genvar lane = 0; lane < 8; lane++) begin : g_loopback
    assign rx_bus[64 * lane +: 64] = (^tx_bus[64 * lane +: 64] === 1'bx) ? LINE_FILL : tx_bus[64 * lane +: 64];
  end

  smc_top u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pe_req_valid(pe_req_valid),
    .pe_req_ready(pe_req_ready),
    .pe_req_data(pe_req_data),
    .pe_rsp_valid(pe_rsp_valid),
    .pe_rsp_ready(pe_rsp_ready),
    .pe_rsp_data(pe_rsp_data),
    .clk_fab(clk_fab),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .sd0_rx_clk(rx_clk[0]),
    .sd0_rx_rst_n(rx_rst_n[0]),
    .sd0_rx_data(rx_bus[63:0]),
    .sd0_tx_clk(tx_clk[0]),
    .sd0_tx_rst_n(tx_rst_n[0]),
    .sd0_tx_data(tx_bus[63:0]),
    .sd1_rx_clk(rx_clk[1]),
    .sd1_rx_rst_n(rx_rst_n[1]),
    .sd1_rx_data(rx_bus[127:64]),
    .sd1_tx_clk(tx_clk[1]),
    .sd1_tx_rst_n(tx_rst_n[1]),
    .sd1_tx_data(tx_bus[127:64]),
    .sd2_rx_clk(rx_clk[2]),
    .sd2_rx_rst_n(rx_rst_n[2]),
    .sd2_rx_data(rx_bus[191:128]),
    .sd2_tx_clk(tx_clk[2]),
    .sd2_tx_rst_n(tx_rst_n[2]),
    .sd2_tx_data(tx_bus[191:128]),
    .sd3_rx_clk(rx_clk[3]),
    .sd3_rx_rst_n(rx_rst_n[3]),
    .sd3_rx_data(rx_bus[255:192]),
    .sd3_tx_clk(tx_clk[3]),
    .sd3_tx_rst_n(tx_rst_n[3]),
    .sd3_tx_data(tx_bus[255:192]),
    .sd4_rx_clk(rx_clk[4]),
    .sd4_rx_rst_n(rx_rst_n[4]),
    .sd4_rx_data(rx_bus[319:256]),
    .sd4_tx_clk(tx_clk[4]),
    .sd4_tx_rst_n(tx_rst_n[4]),
    .sd4_tx_data(tx_bus[319:256]),
    .sd5_rx_clk(rx_clk[5]),
    .sd5_rx_rst_n(rx_rst_n[5]),
    .sd5_rx_data(rx_bus[383:320]),
    .sd5_tx_clk(tx_clk[5]),
    .sd5_tx_rst_n(tx_rst_n[5]),
    .sd5_tx_data(tx_bus[383:320]),
    .sd6_rx_clk(rx_clk[6]),
    .sd6_rx_rst_n(rx_rst_n[6]),
    .sd6_rx_data(rx_bus[447:384]),
    .sd6_tx_clk(tx_clk[6]),
    .sd6_tx_rst_n(tx_rst_n[6]),
    .sd6_tx_data(tx_bus[447:384]),
    .sd7_rx_clk(rx_clk[7]),
    .sd7_rx_rst_n(rx_rst_n[7]),
    .sd7_rx_data(rx_bus[511:448]),
    .sd7_tx_clk(tx_clk[7]),
    .sd7_tx_rst_n(tx_rst_n[7]),
    .sd7_tx_data(tx_bus[511:448]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'b0),
    .scan_out(scan_out)
  );

  // CHECKS
  // Core and fabric outputs are checked at every edge of their clock once the first reset has ended. Each
  // lane's TX word is checked once its TX reset has been released for TX_SETTLE_CYCLES of its clock.
  logic checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;
  int tx_released [8];

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("XCHECK unknown %s = %h at %0t ps", name, value, $time);
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      sample_count++;
      if ($isunknown(pe_req_ready))
        report_unknown("pe_req_ready", pe_req_ready);
      if ($isunknown(pe_rsp_valid))
        report_unknown("pe_rsp_valid", pe_rsp_valid);
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      sample_count++;
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", ahb_hresp);
      if ($isunknown(ahb_irq))
        report_unknown("ahb_irq", ahb_irq);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_tx_check
    always @(posedge tx_clk[lane] or negedge tx_rst_n[lane]) begin
      if (!tx_rst_n[lane])
        tx_released[lane] <= 0;
      else if (tx_released[lane] < TX_SETTLE_CYCLES)
        tx_released[lane] <= tx_released[lane] + 1;
    end

    always @(posedge tx_clk[lane]) begin
      if (checking && tx_released[lane] >= TX_SETTLE_CYCLES) begin
        sample_count++;
        if ($isunknown(tx_bus[64 * lane +: 64]))
          report_unknown($sformatf("sd%0d_tx_data", lane), tx_bus[64 * lane +: 64]);
      end
    end
  end

  // STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One AHB read, driven away from the fabric clock's rising edge
  task automatic ahb_read(input logic [11:0] address);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk_fab);
  endtask

  task automatic read_registers;
    ahb_read(12'h000);
    ahb_read(12'h008);
    ahb_read(12'h00C);
    ahb_read(12'h014);
  endtask

  // Every reset applied together, then released one after another in the order given
  task automatic reset_all(input bit reverse);
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    core_cycles(20);
    if (!reverse) begin
      rst_core_n = 1'b1;
      #(3100);
      ahb_hresetn = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        #(410);
        rx_rst_n[lane] = 1'b1;
        #(230);
        tx_rst_n[lane] = 1'b1;
      end
    end else begin
      for (int lane = 7; lane >= 0; lane--) begin
        #(370);
        tx_rst_n[lane] = 1'b1;
        #(290);
        rx_rst_n[lane] = 1'b1;
      end
      #(1900);
      ahb_hresetn = 1'b1;
      #(2700);
      rst_core_n = 1'b1;
    end
    core_cycles(SETTLE_CYCLES);
  endtask

  initial begin
    $display("XCHECK power-on reset");
    reset_all(1'b0);
    checking = 1'b1;
    core_cycles(600);
    read_registers();

    $display("XCHECK second reset, released in reverse order");
    reset_all(1'b1);
    core_cycles(400);
    read_registers();

    $display("XCHECK core reset alone");
    rst_core_n = 1'b0;
    core_cycles(12);
    rst_core_n = 1'b1;
    core_cycles(200);

    $display("XCHECK fabric reset alone");
    ahb_hresetn = 1'b0;
    core_cycles(12);
    ahb_hresetn = 1'b1;
    core_cycles(40);
    read_registers();

    for (int lane = 0; lane < 8; lane++) begin
      $display("XCHECK lane %0d RX reset alone, then TX reset alone", lane);
      rx_rst_n[lane] = 1'b0;
      core_cycles(10);
      rx_rst_n[lane] = 1'b1;
      core_cycles(40);
      tx_rst_n[lane] = 1'b0;
      core_cycles(10);
      tx_rst_n[lane] = 1'b1;
      core_cycles(40);
    end
    core_cycles(200);
    read_registers();

    $display("XCHECK %0d samples, %0d unknown", sample_count, unknown_count);
    if (unknown_count == 0 && sample_count > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
