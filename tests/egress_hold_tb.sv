// Egress output hold bench: the project's top-level bench, with a monitor on the
// egress stream outputs. Each egress output register (data, keep, last and user)
// loads only on a valid beat, behind its clock gate (Aulla-FTM plan, clock
// gating), so in a cycle whose TVALID is low these outputs keep the values of the
// cycle before. The interface allows them to change, so this checks the plan's
// power intent, which the top-level bench does not look at.
`timescale 1ns/1ps

module aulla_ftm_hold_tb;

  aulla_ftm_tb tb ();

  // Cycles after rst_n rises before the check starts: the core's reset
  // synchronizer takes two, and the output register loads during reset.
  localparam int SETTLE_CYCLES = 4;

  typedef struct packed {
    logic [255:0] tdata;
    logic [31:0] tkeep;
    logic tlast;
    logic [15:0] tuser;
  } beat_t;

  beat_t last_0, last_1;
  int settle = 0;
  int checked = 0;

  // Sampled at the falling edge, half a period after the output registers load
  always @(negedge tb.clk) begin
    automatic beat_t now_0 = '{tb.mac_eg0_tdata, tb.mac_eg0_tkeep, tb.mac_eg0_tlast, tb.mac_eg0_tuser};
    automatic beat_t now_1 = '{tb.mac_eg1_tdata, tb.mac_eg1_tkeep, tb.mac_eg1_tlast, tb.mac_eg1_tuser};
    if (!tb.rst_n || tb.test_mode || tb.scan_en) begin
      settle = 0;
    end else if (settle < SETTLE_CYCLES) begin
      settle++;
    end else begin
      if (!tb.mac_eg0_tvalid && now_0 !== last_0) begin
        $display("BENCH FAIL egress hold at %0.3f ns: mac_eg0 outputs changed while mac_eg0_tvalid is low",
                 $realtime);
      end
      if (!tb.mac_eg1_tvalid && now_1 !== last_1) begin
        $display("BENCH FAIL egress hold at %0.3f ns: mac_eg1 outputs changed while mac_eg1_tvalid is low",
                 $realtime);
      end
      checked++;
    end
    last_0 = now_0;
    last_1 = now_1;
  end

  // A run that never reached the check must not pass
  final if (checked == 0) $display("BENCH FAIL egress hold: no cycle was checked");

endmodule
