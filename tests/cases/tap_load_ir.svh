// =============================================================================
// tap_load_ir.svh    TAP instruction load for netlist benches
// =============================================================================

  // Included in a bench module, which supplies tap_step and fail. The load
  // starts and ends in Run-Test/Idle.
  task load_ir(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %b on tdo, 0101 expected", captured));
    end
  endtask
