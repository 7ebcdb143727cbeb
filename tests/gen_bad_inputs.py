#!/usr/bin/env python3
# Stand-in layouts for the layout checks

import argparse
import random
from pathlib import Path

CHAINS = 16
SUFFIXES = ("R", "L", "SL")

# ports of upwind_xct: name, direction, width
PORTS = [
    ("core_clk", "input", 1), ("core_rst_n", "input", 1), ("apb_clk", "input", 1), ("apb_rst_n", "input", 1),
    ("ct_tdata", "input", 128), ("ct_tvalid", "input", 1), ("ct_tlast", "input", 1), ("ct_tready", "output", 1),
    ("mb_tdata", "output", 256), ("mb_tvalid", "output", 1), ("mb_tlast", "output", 1), ("mb_tuser", "output", 3),
    ("mb_tready", "input", 1),
    ("apb_psel", "input", 1), ("apb_penable", "input", 1), ("apb_pwrite", "input", 1), ("apb_paddr", "input", 12),
    ("apb_pwdata", "input", 32), ("apb_prdata", "output", 32), ("apb_pready", "output", 1),
    ("apb_pslverr", "output", 1), ("irq", "output", 1),
    ("scan_en", "input", 1), ("scan_mode", "input", 1), ("scan_in", "input", 16), ("scan_out", "output", 16),
]


def cell(name, vt):
    return f"{name}_ASAP7_75t_{vt}"


def netlist_text(flops_per_chain=5, gate_open=False, stuck_scan_enable=None, mixed_chain=None, lockup=True):
    """A small flat netlist with the block's ports, 16 scan chains and a gated counter.

    mixed_chain runs from apb_clk into the gated core clock after its second flop, through a lockup
    latch unless lockup is False."""
    lines = []
    lines.append("module upwind_xct (" + ", ".join(name for name, _, _ in PORTS) + ");")
    for name, direction, width in PORTS:
        bits = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {direction}{bits} {name};")
    instances = []
    wires = set()

    def add(cell_name, instance, **pins):
        for net in pins.values():
            if not net.startswith("1'b") and "[" not in net and net not in {p[0] for p in PORTS}:
                wires.add(net)
        pin_text = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        instances.append(f"  {cell_name} {instance} ({pin_text});")

    # resets and the clock gate of the core chains, opened by ct_tvalid, reset or scan_en
    add(cell("INVx1", "R"), "core_rst_inv", A="core_rst_n", Y="core_rst")
    add(cell("INVx1", "R"), "apb_rst_inv", A="apb_rst_n", Y="apb_rst")
    add(cell("OR2x2", "R"), "gate_enable_or", A="ct_tvalid", B="core_rst", Y="gate_enable")
    add(cell("ICGx1", "L"), "u_gate_input", ENA="1'b1" if gate_open else "gate_enable", SE="scan_en",
        CLK="core_clk", GCLK="gclk_input")
    add(cell("BUFx4", "R"), "scan_en_buf", A="scan_en", Y="scan_en_tree")

    # chains: 0 to 11 on the gated core clock, 12 to 15 on apb_clk
    count = 0
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for position in range(flops_per_chain):
            core = chain < 12 or (chain == mixed_chain and position >= 2)
            clock = "gclk_input" if core else "apb_clk"
            if chain == mixed_chain and position == 2 and lockup:
                add(cell("DLLx1", "L"), f"xct_lockup_{chain}", D=previous, CLK="apb_clk", Q=f"xct_lockup_{chain}_q")
                previous = f"xct_lockup_{chain}_q"
            vt = SUFFIXES[(chain + position) % 3]
            flop = f"u_chain{chain}_reg_{position}"
            qn = f"{flop}_qn"
            data = f"{flop}_d"
            # toggle each flop while clocked, and clear it in reset
            reset = "core_rst" if core else "apb_rst"
            add(cell("OR2x2", vt), f"{flop}_or", A=qn, B=reset, Y=data)
            scan_enable = "scan_en_tree"
            if stuck_scan_enable == (chain, position):
                scan_enable = "1'b0"
            add(cell("SDFHx1", vt), flop, D=data, SE=scan_enable, SI=previous, CLK=clock, QN=qn)
            # one hold buffer and one inverter pair in each chain, as the layout would leave them
            if position == 1:
                add(cell("HB1xp67", "R"), f"hold{count}", A=qn, Y=f"hold_net{count}")
                previous = f"hold_net{count}"
                count += 1
            elif position == 2:
                add(cell("INVx1", "SL"), f"{flop}_si_inv_a", A=qn, Y=f"{flop}_si_a")
                add(cell("INVx2", "SL"), f"{flop}_si_inv_b", A=f"{flop}_si_a", Y=f"{flop}_si_b")
                previous = f"{flop}_si_b"
            else:
                previous = qn
        add(cell("BUFx2", "R"), f"scan_out_buf{chain}", A=previous, Y=f"scan_out[{chain}]")

    # handshake and status outputs from chain flops
    add(cell("INVx1", "R"), "out_ct_tready", A="u_chain0_reg_0_qn", Y="ct_tready")
    add(cell("INVx1", "R"), "out_mb_tvalid", A="u_chain1_reg_0_qn", Y="mb_tvalid")
    add(cell("INVx1", "R"), "out_mb_tlast", A="u_chain2_reg_0_qn", Y="mb_tlast")
    for bit in range(3):
        add(cell("INVx1", "R"), f"out_mb_tuser{bit}", A=f"u_chain{3 + bit}_reg_0_qn", Y=f"mb_tuser[{bit}]")
    add(cell("INVx1", "R"), "out_apb_pready", A="u_chain12_reg_0_qn", Y="apb_pready")
    add(cell("INVx1", "R"), "out_apb_pslverr", A="u_chain13_reg_0_qn", Y="apb_pslverr")
    add(cell("INVx1", "R"), "out_irq", A="u_chain14_reg_0_qn", Y="irq")
    add(cell("TIELOx1", "R"), "tie_low", L="tie_low_net")
    for bit in range(256):
        add(cell("BUFx2", "R"), f"out_mb_tdata{bit}", A="tie_low_net", Y=f"mb_tdata[{bit}]")
    for bit in range(32):
        add(cell("BUFx2", "R"), f"out_apb_prdata{bit}", A="tie_low_net", Y=f"apb_prdata[{bit}]")

    for net in sorted(wires):
        lines.append(f"  wire {net};")
    lines.extend(instances)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chains_text(flops_per_chain=5, mixed_chain=None, lockup=True):
    lines = ["# chain clocks flops first last lockups"]
    for chain in range(CHAINS):
        clocks = "core_clk" if chain < 12 else "apb_clk"
        latches = "-"
        if chain == mixed_chain:
            clocks = "apb_clk,core_clk"
            latches = f"xct_lockup_{chain}" if lockup else "-"
        lines.append(f"{chain} {clocks} {flops_per_chain} u_chain{chain}_reg_0 u_chain{chain}_reg_{flops_per_chain - 1} "
                     f"{latches}")
    return "\n".join(lines) + "\n"


def def_text(counts):
    """A DEF of the given (cell, prefix, number) rows, placed on a grid."""
    rows = []
    x = 0
    y = 0
    for cell_name, prefix, number in counts:
        for index in range(number):
            rows.append(f"- {prefix}{index} {cell_name} + PLACED ( {x} {y} ) N ;")
            x += 1000
            if x > 200000:
                x, y = 0, y + 270
    header = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN upwind_xct ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 210000 210000 ) ;",
        f"COMPONENTS {len(rows)} ;",
    ]
    return "\n".join(header + rows + ["END COMPONENTS", "END DESIGN"]) + "\n"


def good_def():
    return def_text([
        (cell("NAND2xp5", "R"), "u_logic_r", 500),
        (cell("NAND2xp5", "L"), "u_logic_l", 300),
        (cell("NAND2xp5", "SL"), "u_logic_sl", 150),
        (cell("SDFHx1", "L"), "u_reg", 200),
        (cell("HB1xp67", "R"), "hold", 20),
        (cell("TAPCELL", "R"), "TAP_", 40),
        (cell("FILLERxp5", "R"), "FILLER_", 100),
        ("fakeram_256x64", "u_sram", 2),
    ])


def vt_bad_def():
    return def_text([
        (cell("NAND2xp5", "R"), "u_logic_r", 300),
        (cell("NAND2xp5", "L"), "u_logic_l", 300),
        (cell("NAND2xp5", "SL"), "u_logic_sl", 400),
    ])


def hold_bad_def():
    return def_text([
        (cell("NAND2xp5", "R"), "u_logic_r", 400),
        (cell("SDFHx1", "L"), "u_reg", 100),
        (cell("HB4xp67", "R"), "hold", 150),
    ])


def reset_bad_rtl():
    """RTL whose irq comes from a register that no reset clears."""
    text = ["module upwind_xct ("]
    text.append(",\n".join(f"  {direction} logic{f' [{width - 1}:0]' if width > 1 else ''} {name}"
                           for name, direction, width in PORTS))
    text.append(");")
    text.append("""
  logic core_rst_q;
  logic apb_rst_q;
  logic pending;

  always_ff @(posedge core_clk) core_rst_q <= ~core_rst_n;
  always_ff @(posedge apb_clk) apb_rst_q <= ~apb_rst_n;

  // status bit with no reset: irq stays unknown
  always_ff @(posedge apb_clk) if (apb_psel && apb_penable && apb_pwrite) pending <= apb_pwdata[0];

  always_ff @(posedge core_clk) begin
    ct_tready <= ~core_rst_q;
    mb_tvalid <= 1'b0;
    mb_tlast  <= 1'b0;
    mb_tuser  <= 3'b000;
  end

  always_ff @(posedge apb_clk) begin
    apb_pready  <= ~apb_rst_q & apb_psel & ~apb_penable;
    apb_pslverr <= 1'b0;
  end

  assign irq = pending;
  assign apb_prdata = '0;
  assign mb_tdata = '0;
  assign scan_out = '0;

endmodule
""")
    return "\n".join(text)


def reset_good_rtl():
    return reset_bad_rtl().replace(
        "always_ff @(posedge apb_clk) if (apb_psel && apb_penable && apb_pwrite) pending <= apb_pwdata[0];",
        "always_ff @(posedge apb_clk) if (apb_rst_q) pending <= 1'b0;\n"
        "  else if (apb_psel && apb_penable && apb_pwrite) pending <= apb_pwdata[0];")


def full_load_bench():
    """Tiny stand-in for the main testbench: the coding-tree stream stays valid."""
    return """module stand_in_tb;
  logic core_clk = 0, apb_clk = 0, core_rst_n = 0, apb_rst_n = 0;
  logic [127:0] ct_tdata = '0;
  logic ct_tvalid = 0, ct_tlast = 0, ct_tready, mb_tready = 1;
  logic [255:0] mb_tdata;
  logic mb_tvalid, mb_tlast, apb_pready, apb_pslverr, irq;
  logic [2:0] mb_tuser;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0, apb_prdata;
  logic scan_en = 0, scan_mode = 0;
  logic [15:0] scan_in = '0, scan_out;

  upwind_xct dut (.*);

  always #0.357 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  initial begin
    #100 core_rst_n = 1; apb_rst_n = 1;
    @(negedge core_clk) ct_tvalid = 1;
    repeat (2000) @(posedge core_clk) ct_tdata <= {4{$urandom}};
    $finish;
  end
endmodule
"""


def supply_def(pitch):
    """A 210 um square DEF whose M9 straps pair VDD and VSS every pitch um (1.6 um wide, 1.6 apart)."""
    shapes = {"VDD": [], "VSS": []}
    x = 8.0
    while x < 210.0:
        for net, offset in (("VDD", 0.0), ("VSS", 3.2)):
            centre = int((x + offset) * 1000)
            shapes[net].append(f"( {centre} 1000 ) ( {centre} 209000 )")
        x += pitch
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN upwind_xct ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 210000 210000 ) ;",
        "SPECIALNETS 2 ;",
    ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        for index, shape in enumerate(shapes[net]):
            head = "      + ROUTED" if index == 0 else "      NEW"
            lines.append(f"{head} M9 1600 + SHAPE STRIPE {shape}")
        lines.append("    ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def bump_config():
    """A sign-off configuration stub that holds only the generated feed-point block."""
    return ("[power]\n"
            "# bump feed points: generated by scripts/bump_sources.py from the layout's M9 straps, do not edit\n"
            "# end of bump feed points\n")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"gen_bad_inputs: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", default="tests/cases/checks", help="folder of the bad inputs")
    parser.add_argument("--good", help="also write the good stand-ins into this folder")
    options = parser.parse_args()
    random.seed(1)

    # Write the bad inputs
    bad = Path(options.bad)
    write(bad / "vt_share" / "final.def", vt_bad_def())
    write(bad / "hold_share" / "final.def", hold_bad_def())
    write(bad / "scan_shift" / "final.v", netlist_text(stuck_scan_enable=(6, 2), mixed_chain=12))
    write(bad / "reset_x" / "upwind_xct.sv", reset_bad_rtl())
    write(bad / "scan_shift" / "scan_chains.txt", chains_text(mixed_chain=12))
    write(bad / "scan_unlatched" / "final.v", netlist_text(mixed_chain=12, lockup=False))
    write(bad / "scan_unlatched" / "scan_chains.txt", chains_text(mixed_chain=12, lockup=False))
    write(bad / "idle_power" / "final.v", netlist_text(gate_open=True))
    write(bad / "idle_power" / "stand_in_tb.sv", full_load_bench())
    write(bad / "bump_sources" / "final.def", supply_def(32.0))
    write(bad / "bump_sources" / "config.toml", bump_config())

    # Write the good stand-ins
    if options.good:
        good = Path(options.good)
        write(good / "final.def", good_def())
        write(good / "final.v", netlist_text(mixed_chain=12))
        write(good / "rtl" / "upwind_xct.sv", reset_good_rtl())
        write(good / "stand_in_tb.sv", full_load_bench())
        write(good / "scan_chains.txt", chains_text(mixed_chain=12))
        write(good / "supply.def", supply_def(16.0))
        write(good / "config.toml", bump_config())


if __name__ == "__main__":
    main()
