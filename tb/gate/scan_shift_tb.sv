module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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
  logic        clean_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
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

  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST_CHAIN;
  localparam int REPORTED = 4;

  int unsigned seed = 1;
  string sdf_file = "";
  logic pattern [8][CYCLES + 1];
  int failures[8];
  int enable_failures = 0;
  bit shifting = 1'b0;
  int high_pulses = 0;
  int low_pulses = 0;
  int pauses = 0;

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(input int number, input string text);
    if (failures[number] < REPORTED)
      $display("FAIL chain %0d %s", number, text);
    failures[number] += 1;
  endfunction

  // scan_out against the pattern
  task automatic check_outputs(input int cycle);
    for (int number = 0; number < 8; number++) begin
      int length = chain_length(number);
      logic expected;
      if (cycle == length - 1 && scan_out[number] !== 1'bx)
        fail(number, $sformatf("early: scan_out is %b after %0d edges, one edge before the chain is full",
                               scan_out[number], cycle));
      if (cycle >= length) begin
        expected = pattern[number][cycle - length] ^ CHAIN_INVERTED[number];
        if (scan_out[number] !== expected)
          fail(number, $sformatf("bit %0d: scan_out is %b after %0d edges, expected %b",
                                 cycle - length, scan_out[number], cycle, expected));
      end
    end
  endtask

  // macros disabled throughout the shift
  always @(macro_enable)
    if (shifting && macro_enable !== '0) begin
      if (enable_failures < REPORTED)
        $display("FAIL macro enables %b at %t", macro_enable, $realtime);
      enable_failures += 1;
    end

  // every chain flop against the pattern
  task automatic check_state(input int cycle);
    for (int number = 0; number < 8; number++)
      for (int position = 0; position < chain_length(number); position++) begin
        logic held = chain_state[chain_offset(number) + position];
        logic expected = pattern[number][cycle - 1 - position];
        if (held !== expected)
          fail(number, $sformatf("position %0d: holds %b after %0d edges, expected %b",
                                 position, held, cycle, expected));
      end
  endtask

  task automatic shift_cycle(input int cycle, input bit high_pulse, input bit low_pulse);
    for (int number = 0; number < 8; number++)
      scan_in[number] = pattern[number][cycle];
    rx_data = $urandom;
    {rx_valid, rx_slot_start, rx_frame_start, sym_valid, tap_valid, clean_ready, ahb_hsel, ahb_hwrite} = $urandom;
    sym_data = $urandom;
    tap_data = $urandom;
    {ahb_haddr, ahb_htrans, ahb_hsize} = $urandom;
    ahb_hwdata = $urandom;

    // scan_en pulses that no rising edge sees
    if (low_pulse) begin
      #1 scan_en = 1'b0;
      #7 scan_en = 1'b1;
      #2 core_clk = 1'b1;
    end else begin
      #10 core_clk = 1'b1;
    end
    #5 fab_clk = 1'b1;
    if (high_pulse) begin
      #3 scan_en = 1'b0;
      #9 scan_en = 1'b1;
      #3 core_clk = 1'b0;
    end else begin
      #15 core_clk = 1'b0;
    end
    #5 fab_clk = 1'b0;
    #5;
  endtask

  initial begin
    int unsigned state;
    int total;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sdf=%s", sdf_file));
    if (sdf_file != "")
      $sdf_annotate(sdf_file, dut);
    $display("scan shift: %0d flops, longest chain %0d, seed %0d", FLOP_COUNT, LONGEST_CHAIN, seed);

    for (int number = 0; number < 8; number++) begin
      state = seed * 32'h9e3779b9 + number + 1;
      for (int bit_index = 0; bit_index <= CYCLES; bit_index++) begin
        state = xorshift(state);
        pattern[number][bit_index] = state[16];
      end
      if (chain_length(number) == 0)
        fail(number, "is empty");
    end

    // shift with scan_en toggled at the port between edges
    #5;
    shifting = 1'b1;
    if (macro_enable !== '0) begin
      $display("FAIL macro enables %b with test_mode high", macro_enable);
      enable_failures += 1;
    end
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      check_outputs(cycle);
      if (cycle == LONGEST_CHAIN)
        check_state(cycle);
      if (cycle == CYCLES)
        break;
      if (cycle % 200 == 100) begin
        scan_en = 1'b0;
        #500 scan_en = 1'b1;
        pauses += 1;
      end
      high_pulses += (cycle % 50 == 10);
      low_pulses += (cycle % 50 == 30);
      shift_cycle(cycle, cycle % 50 == 10, cycle % 50 == 30);
    end

    $display("scan_en toggled at the port: %0d pulses with the clocks high, %0d with the clocks low, %0d pauses with the clocks stopped",
             high_pulses, low_pulses, pauses);
    for (int number = 0; number < 8; number++) begin
      $display("chain %0d: length %0d, %0d bits out, %0d mismatches %s", number, chain_length(number),
               CYCLES - chain_length(number) + 1, failures[number], failures[number] ? "FAIL" : "pass");
      total += failures[number];
    end
    $display("macro enables: %0d macros, %0d failures %s", MACRO_COUNT, enable_failures, enable_failures ? "FAIL" : "pass");
    total += enable_failures;
    if (MACRO_COUNT != 12) begin
      $display("FAIL %0d macros in the netlist, expected 12", MACRO_COUNT);
      total += 1;
    end
    if (total == 0)
      $display("scan shift: PASS");
    else
      $display("scan shift: FAIL, %0d mismatches", total);
    $finish;
  end

endmodule
