// Scan tester protocol checker

`timescale 1ns / 1ps

module ctrc_scan_protocol #(
  parameter int CHAINS = 32,
  parameter real SHIFT_PERIOD_NS = 4.0,
  parameter real TESTER_SHARE = 0.4
) (
  input logic              core_clk,
  input logic              test_mode,
  input logic              scan_en,
  input logic [CHAINS-1:0] scan_in,
  input logic              strobe
);
  // The constraints give the tester 40% of the shift period on every scan port. Inputs settle
  // within that share after a rising edge, and an output is strobed no earlier than the rest of
  // the period after the edge that launched it.
  localparam real WINDOW_NS = TESTER_SHARE * SHIFT_PERIOD_NS;
  localparam real STROBE_NS = SHIFT_PERIOD_NS - WINDOW_NS;
  localparam real ROUNDING_NS = 0.001;
  localparam int SHOWN = 10;

  real last_edge = -1.0;
  real edge_before = -1.0;
  real change_edge = -1.0;
  bit change_pending = 1'b0;
  int strobes = 0;
  int changes = 0;
  int violations = 0;
  real earliest_strobe = 1.0e9;
  real latest_change = 0.0;
  real closest_edge = 1.0e9;

  function automatic string edge_kind();
    if (edge_before >= 0.0 && last_edge - edge_before < SHIFT_PERIOD_NS - ROUNDING_NS) return "at-speed";
    return "shift";
  endfunction

  // Check the edge that follows a scan input change. The flow times scan_en and scan_in with a
  // multicycle of four at 1 GHz, which holds only if no edge comes within a shift period of the
  // edge the change follows.
  always @(posedge core_clk) begin
    if (change_pending) begin
      if ($realtime - change_edge < closest_edge) closest_edge = $realtime - change_edge;
      assert ($realtime - change_edge >= SHIFT_PERIOD_NS - ROUNDING_NS)
      else begin
        violations++;
        if (violations <= SHOWN) begin
          $error("scan_protocol: scan input changed after the edge at %.3f ns and an edge followed at %.3f ns, %.3f ns later, inside one shift period of %.3f ns",
                 change_edge, $realtime, $realtime - change_edge, SHIFT_PERIOD_NS);
        end
      end
      change_pending = 1'b0;
    end
    edge_before = last_edge;
    last_edge = $realtime;
  end

  // Check that scan_en and scan_in settle within the tester's share after an edge
  always @(scan_en or scan_in) begin
    if (last_edge >= 0.0) begin
      changes++;
      if ($realtime - last_edge > latest_change) latest_change = $realtime - last_edge;
      assert ($realtime - last_edge <= WINDOW_NS + ROUNDING_NS)
      else begin
        violations++;
        if (violations <= SHOWN) begin
          $error("scan_protocol: scan input changed %.3f ns after the edge at %.3f ns, outside the tester's %.3f ns",
                 $realtime - last_edge, last_edge, WINDOW_NS);
        end
      end
      change_edge = last_edge;
      change_pending = 1'b1;
    end
  end

  // Check each strobe of scan_out. Its setup check is left out in func, capture and bist, which
  // holds only if the tester strobes it in shift alone, and no earlier than the strobe time after
  // the edge that launched the bit, a capture edge included.
  always @(strobe) begin
    if (last_edge >= 0.0) begin
      strobes++;
      if ($realtime - last_edge < earliest_strobe) earliest_strobe = $realtime - last_edge;
      assert (test_mode === 1'b1 && scan_en === 1'b1)
      else begin
        violations++;
        if (violations <= SHOWN) begin
          $error("scan_protocol: scan_out strobed at %.3f ns with test mode %b and scan_en %b", $realtime, test_mode,
                 scan_en);
        end
      end
      assert ($realtime - last_edge >= STROBE_NS - ROUNDING_NS)
      else begin
        violations++;
        if (violations <= SHOWN) begin
          $error("scan_protocol: scan_out strobed %.3f ns after the %s edge at %.3f ns, earlier than %.3f ns",
                 $realtime - last_edge, edge_kind(), last_edge, STROBE_NS);
        end
      end
    end
  end

  // Summarize a scan session and start counting the next
  task automatic report();
    $display("scan_protocol: %0d strobes, earliest %.3f ns after its edge (at least %.3f); %0d input changes, latest %.3f ns after its edge (at most %.3f), next edge at least %.3f ns after that edge (at least %.3f); %0d violations",
             strobes, earliest_strobe, STROBE_NS, changes, latest_change, WINDOW_NS, closest_edge, SHIFT_PERIOD_NS,
             violations);
    strobes = 0;
    changes = 0;
    violations = 0;
    earliest_strobe = 1.0e9;
    latest_change = 0.0;
    closest_edge = 1.0e9;
  endtask

  // Report each session as test mode ends
  always @(negedge test_mode) begin
    report();
  end
endmodule
