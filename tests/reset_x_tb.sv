// Reset X bench
`timescale 1ns/1ps
module reset_x_tb;
  localparam real CORE_HALF_NS = 0.357;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n;
  logic [127:0] ct_tdata = '0;
  logic         ct_tvalid = 1'b0;
  logic         ct_tlast = 1'b0;
  logic         ct_tready;
  logic [255:0] mb_tdata;
  logic         mb_tvalid;
  logic         mb_tlast;
  logic [2:0]   mb_tuser;
  logic         mb_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  int           unknowns = 0;
  string        order;

  upwind_xct dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // check the core side outputs
  // ct_tready follows CTRL.enable, which only the APB reset defines, so it is judged once the APB side was reset.
  bit apb_defined = 1'b0;

  task automatic check_core(string when);
    if ($isunknown({mb_tvalid, mb_tlast, mb_tuser}) || (apb_defined && $isunknown(ct_tready))) begin
      $display("RESETX unknown core outputs %s: ct_tready=%b mb_tvalid=%b mb_tlast=%b mb_tuser=%b",
               when, ct_tready, mb_tvalid, mb_tlast, mb_tuser);
      unknowns++;
    end
  endtask

  // check the APB side outputs
  task automatic check_apb(string when);
    if ($isunknown({apb_pready, apb_pslverr, irq})) begin
      $display("RESETX unknown APB outputs %s: apb_pready=%b apb_pslverr=%b irq=%b",
               when, apb_pready, apb_pslverr, irq);
      unknowns++;
    end
  endtask

  // hold a reset for its minimum length and check while it ends and after
  task automatic apply(bit core, bit apb, string name);
    $display("RESETX %s reset for %0d apb_clk cycles at %0t", name, RESET_CYCLES, $time);
    @(negedge apb_clk);
    if (core) core_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge apb_clk);
    if (core) check_core({"at the end of the ", name, " reset"});
    if (apb) check_apb({"at the end of the ", name, " reset"});
    if (core) core_rst_n = 1'b1;
    if (apb) apb_rst_n = 1'b1;
    if (apb) apb_defined = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(negedge apb_clk);
      if (core) check_core({"after the ", name, " reset"});
      if (apb) check_apb({"after the ", name, " reset"});
    end
  endtask

  // Both resets are held from power-on until their domain's first reset of the order ends. A domain that was
  // never reset holds unknown state, and the RTL assertions on its handshakes would fire.
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    if (!$value$plusargs("order=%s", order)) order = "both";
    $display("RESETX order %s", order);

    // apply resets from an unknown start
    case (order)
      "both": begin
        apply(1, 1, "joint");
        apply(1, 0, "core");
        apply(0, 1, "APB");
      end
      "core": begin
        apply(1, 0, "core");
        apply(0, 1, "APB");
        apply(1, 0, "core");
      end
      "apb": begin
        apply(0, 1, "APB");
        apply(1, 0, "core");
      end
      default: $fatal(1, "RESETX unknown order %s", order);
    endcase

    if (unknowns != 0) $error("RESETX %0d checks saw unknown outputs", unknowns);
    else $display("RESETX clean");
    $finish;
  end
endmodule
