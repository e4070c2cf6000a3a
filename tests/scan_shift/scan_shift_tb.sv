// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 256;

  // Shift both clocks at 100 MHz, in step
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Hold both resets inactive and the scan enable high, as in shift mode
  logic              rst_n = 1'b1;
  logic              prst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Leave the functional pins open, since every flop takes its scan input in shift mode
  celle_alf dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .prst_n   (prst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Read each chain's length and polarity from the plusargs
  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][$];
  int mismatches[CHAINS];
  int compared[CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      length[c] = -1;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), value));
      inverted[c] = value[0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Shift a random pattern through every chain and compare each bit that has crossed it
    $display("scan_shift: shifting %0d bits through chains of up to %0d flops", longest + PATTERN_BITS, longest);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && cycle >= length[c] && cycle < length[c] + PATTERN_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][cycle - length[c]] ^ inverted[c])) begin
            mismatches[c]++;
          end
        end
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][cycle];
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d length %0d inverted %0d mismatches %0d of %0d bits", c, length[c],
               inverted[c], mismatches[c], compared[c]);
    end
    $display("scan_shift: shift run done");
    $finish;
  end

endmodule
