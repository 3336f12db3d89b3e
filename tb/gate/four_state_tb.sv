module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 8.4005ns;
  localparam realtime FAB_PERIOD = 10.4166ns;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 300;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_slot_start = 1'b0;
  logic        rx_frame_start = 1'b0;
  logic [31:0] sym_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [31:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic [31:0] clean_data;
  logic        clean_valid;
  logic        clean_slot_start;
  logic        clean_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  nandina_slic dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_slot_start   (rx_slot_start),
    .rx_frame_start  (rx_frame_start),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .tap_data        (tap_data),
    .tap_valid       (tap_valid),
    .clean_data      (clean_data),
    .clean_valid     (clean_valid),
    .clean_slot_start(clean_slot_start),
    .clean_ready     (clean_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  string sdf_file = "";
  string skip_reset = "";
  int failures = 0;
  int core_samples = 0;
  int fab_samples = 0;
  bit core_released = 1'b0;
  bit fab_released = 1'b0;
  bit core_in_reset = 1'b0;
  bit fab_in_reset = 1'b0;
  int core_edges_since_release = 0;
  int fab_edges_since_release = 0;

  // icarus returns 1 from $isunknown on some known concatenations, so the reduction is used
  function automatic bit unknown(input logic [4:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void fail(input string text);
    if (failures < 10)
      $display("FAIL at %t: %s", $realtime, text);
    failures += 1;
  endfunction

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1ns;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) if (core_released) core_edges_since_release += 1;
  always @(posedge fab_clk) if (fab_released) fab_edges_since_release += 1;

  // mid-cycle samples in each domain
  always @(negedge core_clk) begin
    if (core_released) begin
      core_samples += 1;
      if (unknown({2'b00, sym_ready, clean_valid, clean_slot_start}))
        fail($sformatf("core outputs sym_ready %b, clean_valid %b, clean_slot_start %b",
                       sym_ready, clean_valid, clean_slot_start));
    end
    if ((core_in_reset || core_released && core_edges_since_release < 2) && (sym_ready !== 1'b0 || clean_valid !== 1'b0))
      fail($sformatf("in core reset: sym_ready %b, clean_valid %b", sym_ready, clean_valid));
  end

  always @(negedge fab_clk) begin
    if (fab_released) begin
      fab_samples += 1;
      if (unknown({3'b000, ahb_hreadyout, ahb_hresp}))
        fail($sformatf("fabric outputs ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if ((fab_in_reset || fab_released && fab_edges_since_release < 2) && ahb_hreadyout !== 1'b0)
      fail($sformatf("in fabric reset: ahb_hreadyout %b", ahb_hreadyout));
  end

  // changes between the samples
  always @(sym_ready, clean_valid, clean_slot_start, ahb_hreadyout, ahb_hresp)
    if (core_released && fab_released
        && unknown({sym_ready, clean_valid, clean_slot_start, ahb_hreadyout, ahb_hresp}))
      fail($sformatf("control outputs %b%b%b%b%b", sym_ready, clean_valid, clean_slot_start, ahb_hreadyout, ahb_hresp));

  // resets held for the minimum
  task automatic reset_core();
    @(posedge core_clk);
    #1.3ns;
    core_rst_n = skip_reset == "core";
    core_in_reset = skip_reset != "core";
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
  endtask

  task automatic reset_fabric();
    @(posedge fab_clk);
    #1.3ns;
    fab_rst_n = skip_reset == "fabric";
    fab_in_reset = skip_reset != "fabric";
    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_in_reset = 1'b0;
    fab_released = 1'b1;
  endtask

  function automatic int unknown_bits(input logic [31:0] value);
    int count = 0;
    for (int index = 0; index < 32; index++)
      count += (value[index] !== 1'b0 && value[index] !== 1'b1);
    return count;
  endfunction

  initial begin
    void'($value$plusargs("sdf=%s", sdf_file));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (sdf_file != "")
      $sdf_annotate(sdf_file, dut);
    if (skip_reset != "")
      $display("the %s reset is never asserted", skip_reset);

    // power-up with every flop unknown
    repeat (3) @(posedge core_clk);
    fork
      reset_core();
      reset_fabric();
    join
    $display("resets released at %t, %0d cycles low each", $realtime, RESET_CYCLES);

    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("after %0d core cycles: sym_ready %b, clean_valid %b, clean_slot_start %b, ahb_hreadyout %b, ahb_hresp %b",
             RUN_CYCLES, sym_ready, clean_valid, clean_slot_start, ahb_hreadyout, ahb_hresp);
    $display("not checked: scan_out %b, unknown bits in clean_data %0d, in ahb_hrdata %0d",
             scan_out, unknown_bits(clean_data), unknown_bits(ahb_hrdata));
    $display("samples: %0d on core_clk, %0d on fab_clk", core_samples, fab_samples);
    if (core_samples == 0 || fab_samples == 0)
      fail("no samples taken");
    if (failures == 0)
      $display("four state: PASS");
    else
      $display("four state: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
