// ============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 96;

  // Ports of the design
  logic         clk_core = 1'b1;
  logic         clk_apb  = 1'b1;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [30:0]  wr_addr;
  logic [127:0] wr_data;
  logic [15:0]  wr_mask;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [26:0]  fill_req_addr;
  logic         fill_req_kind;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         wb_valid;
  logic         wb_ready;
  logic [26:0]  wb_addr;
  logic         wb_kind;
  logic [3:0]   wb_code;
  logic [127:0] wb_data;
  logic         wb_last;
  logic         probe_valid;
  logic         probe_ready;
  logic [26:0]  probe_addr;
  logic         probe_rsp_valid;
  logic         probe_rsp_hit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pwc dut (.*);

  // Both clocks at the 100 MHz shift rate, in phase. They start high so that
  // the first edge falls and no rising edge comes before the first bit.
  always #5 clk_core = ~clk_core;
  always #5 clk_apb  = ~clk_apb;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int first [CHAINS];
  int seed;
  int clocks;

  initial begin
    // Chain lengths and polarity from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $fatal(1, "no length or polarity given for chain %0d", chain);
      end
      invert[chain] = flag[0];
      first[chain] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Shift mode, resets released, functional inputs quiet
    {wr_valid, wr_addr, wr_data, wr_mask, fill_req_ready, fill_valid, fill_data, fill_last} = '0;
    {wb_ready, probe_valid, probe_addr} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 'x;

    clocks = 0;
    foreach (length[chain]) begin
      clocks = length[chain] + PATTERN > clocks ? length[chain] + PATTERN : clocks;
    end

    // Bit k enters before clock k + 1 and leaves after clock k + length
    for (int clock = 1; clock <= clocks; clock++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom() & 1;
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk_core);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = clock - length[chain];
        if (index < 0 && scan_out[chain] !== 1'bx && first[chain] < 0) begin
          first[chain] = clock;
        end
        if (index >= 0 && index < PATTERN) begin
          if (first[chain] < 0) begin
            first[chain] = clock;
          end
          if (scan_out[chain] === (pattern[chain][index] ^ invert[chain])) begin
            matched[chain]++;
          end
        end
      end
    end

    // First known bit must come at the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d of %0d bits, first at clock %0d",
               chain, length[chain], matched[chain], PATTERN, first[chain]);
      if (matched[chain] != PATTERN || first[chain] != length[chain]) begin
        $error("scan chain %0d does not shift", chain);
      end
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
