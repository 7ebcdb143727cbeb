Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 714 ps. Records are beside this file.

=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
Run    Commit      Stage reached    WNS (ps)  TNS (ns)    Hold WNS  Overflow   DRC   Cells       Area (um2)
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
01     0d68392     synthesis        -780      .           .         .          .     514,282     111,296 with macros
02     b610d99     synthesis        -767      -5,280      .         .          .     127,091     80,616 with macros
03     b610d99     detailed route   -410      .           +6.7 (p)  211        8     127,091     55,891 std cells
04     0ed0dc3     GDS              -114.5    -88         -6.6      376        0     134,173     57,130 std cells
05     a2e4915     GDS              -173.4    -189        -3.8      326        0     133,867     57,491 std cells
06     97b6bda     GDS              -63.6 s   -58.8 s     -12.2 s   525        0     133,867     57,738 std cells
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================

(p) at placement; s from sign-off's extraction and timing, the other rows from the flow's own report. Cells are counted after synthesis; layout adds scan, clock, repair and hold cells (run 03: 167,326
placed cells, 18,410 of them hold buffers).
