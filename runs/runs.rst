Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 714 ps. Records are beside this file.

=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
Run    Commit      Stage reached    WNS (ps)  TNS (ns)    Hold WNS  Overflow   DRC   Cells       Area (um2)
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================
01     0d68392     synthesis        -780      .           .         .          .     514,282     111,296 with macros
02     b610d99     synthesis        -767      -5,280      .         .          .     127,091     80,616 with macros
03     b610d99     detailed route   -410      .           +6.7 (p)  211        8     167,326     55,891 std cells   
=====  ==========  ===============  ========  ==========  ========  =========  ====  ==========  ====================

(p) at placement. Run 03's cell count includes 18,410 hold buffers and the repair's buffers.
