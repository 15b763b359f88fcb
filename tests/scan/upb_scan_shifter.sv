// Shifts a pseudo-random pattern through every scan chain and compares what comes out.
module upb_scan_shifter #(
  parameter int    CHAINS = 2,
  parameter int    COMPARE_BITS = 256,
  parameter string LEVEL = "upb_tile"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          measured [CHAINS];
  int          mismatches [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];

  function automatic logic [15:0] step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // EXPECTED CHAINS
  // Lengths and inversions come from the netlist, one plusarg each per chain.
  int longest = 0;
  int failures = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k])) begin
        $error("no length given for chain %0d", k);
        failures++;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", k), value)) begin
        $error("no inversion given for chain %0d", k);
        failures++;
      end
      invert[k] = value[0];
      measured[k] = -1;
      mismatches[k] = 0;
      lfsr[k] = 16'hACE1 + 16'(k * 977);
      longest = (length[k] > longest) ? length[k] : longest;
    end

    // SHIFT
    // Every scan flop starts unknown, so the first known bit at a chain's end marks its length.
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = lfsr[k][0];
    end
    sent.push_back(scan_in);
    for (int shift = 1; shift <= longest + COMPARE_BITS; shift++) begin
      @(posedge clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (measured[k] < 0 && !$isunknown(scan_out[k])) begin
          measured[k] = shift;
        end
        if (shift >= length[k] && shift < length[k] + COMPARE_BITS) begin
          if (scan_out[k] !== (sent[shift - length[k]][k] ^ invert[k])) begin
            mismatches[k]++;
          end
        end
        lfsr[k] = step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
      sent.push_back(scan_in);
    end

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d measured %0d inverting %0d mismatches %0d of %0d", k, length[k],
               measured[k], invert[k], mismatches[k], COMPARE_BITS);
      if (measured[k] != length[k] || mismatches[k] != 0) begin
        $error("chain %0d does not shift as its netlist says", k);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN CHECK PASS %s", LEVEL);
    end else begin
      $display("SCAN CHECK FAIL %s", LEVEL);
    end
    $finish;
  end

endmodule
