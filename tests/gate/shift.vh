// ============================================================================
// shift.vh  Pattern shift and compare shared by the scan testbenches
// ============================================================================

// Icarus 13 reports any concatenation as unknown in $isunknown, so a
// reduction XOR decides instead.
function automatic bit unknown(input logic [511:0] value);
  return (^value) === 1'bx;
endfunction

function automatic logic pattern_bit(input int chain, input int index);
  logic [31:0] mixed;
  mixed = (32'(chain) * 32'd40503 + 32'(index)) * 32'h9E3779B1;
  return mixed[17] ^ mixed[29];
endfunction

// Bit j enters at edge j and leaves after edge j + length - 1, inverted once
// per SDFH stage and inverter on the way. The flops start unknown, so any
// shortcut or break shows as a wrong or unknown bit.
task automatic shift_all(input int pattern_bits);
  int longest;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic expected;
  int bit_index;
  int failures;

  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (chain_length[chain] > longest) longest = chain_length[chain];
    mismatches[chain] = 0;
    unknowns[chain] = 0;
  end

  for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);

  for (int edge_index = 0; edge_index < longest + pattern_bits - 1; edge_index++) begin
    @(negedge clk_core);

    // Compare what this edge shifted out
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_index = edge_index - chain_length[chain] + 1;
      if (bit_index >= 0 && bit_index < pattern_bits) begin
        expected = pattern_bit(chain, bit_index) ^ chain_inverts[chain];
        if (unknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
      end
    end

    // Next bit in
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = edge_index + 1 < chain_length[chain] + pattern_bits ? pattern_bit(chain, edge_index + 1) : 1'b0;
    end
  end

  failures = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
      $display("PASS  chain %0d: %0d bits out after %0d flops%0s", chain, pattern_bits, chain_length[chain],
               chain_inverts[chain] ? ", inverted" : "");
    end else begin
      $display("FAIL  chain %0d: %0d wrong and %0d unknown of %0d bits after %0d flops", chain, mismatches[chain],
               unknowns[chain], pattern_bits, chain_length[chain]);
      failures++;
    end
  end

  if (failures == 0) begin
    $display("GATE SIM PASS");
    $finish;
  end
  $display("GATE SIM FAIL");
  $fatal(1, "scan simulation failed");
endtask
