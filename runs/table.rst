.. =====================================================================
.. table.rst: table of implementation runs
.. =====================================================================

====================
Creuse-HA run table
====================

Every run that decided something is listed below, with the stage it
reached. Slack figures are at SS (0.63 V, 100 C) with 5% derates and the
specification's uncertainty, as the flow's own timer reports them;
placement figures use ideal clocks. Hold is before the clock tree unless
stated. Overflow and DRC count are blank for runs that stopped before
routing. Area is standard-cell area.

======  ==========  ===========  =========  ==========  ========  =========  =====  ===========  ==============================
Run     Level       Stage        WNS (ps)   TNS (ps)    Hold      Overflow   DRC    Area (um2)   Record
======  ==========  ===========  =========  ==========  ========  =========  =====  ===========  ==============================
S1      ha_slice    synthesis    +2 (est.)  0           n/a                         4,270        ``s1_slice_first_synth``
S2      ha_slice    placement    +83.4      0           -2.8                        4,947        ``s2_slice_place``
T1      creuse_ha   placement    -3,274.9   -167,314    +13.4                       11,922       ``t1_top_place``
T2      creuse_ha   placement    -493       -208,000    +12                         11,841       ``t1_top_place``
C1      both        synthesis    n/a                                                             ``c1_clock_gating``
S3      ha_slice    GDS          +10.6      0           +18.6 FF  0          0      4,555        ``s3_slice_route``
S4      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s4_slice_signoff``
S5      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s5_slice_signoff``
T4      creuse_ha   placement    +19.3      0           +11.3                       8,158        see implementation 2.10
T5      creuse_ha   GDS          +59.7      0           +14.9 FF  24 edges   0      n/a          ``t3_top_route``
T6      creuse_ha   sign-off     +78.8      0           +7.3 FF   24 edges          n/a          ``t6_top_signoff``
V1      both        mutants      n/a                                                             ``v1_mutants``
P1      ha_slice    power        n/a                                                             ``p1_power_windows``
P2      both        power        n/a                                                             ``p2_block_power``
C2      both        CI           n/a                                                             ``c2_ci_clean_clone``
F1      both        own checks   +24 flat   0           +7 FF                                    ``f1_final_own_checks``
T7      creuse_ha   GDS          +62.5      0           +14.3 FF  70 edges   0      8,723        ``t7_top_root_gate``
S6      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s6_slice_signoff``
C3      both        CI           n/a                                                             ``c3_ci_clean_clone``
F2      both        own checks   +24 flat   0           +7 FF                                    ``f2_final_own_checks``
P3      both        power        n/a                                                             ``p3_block_power``
T8      creuse_ha   sign-off     +72.4      0           +7.4 FF   70 edges   0      8,723        ``t8_top_signoff``
T9      creuse_ha   GDS          +64.4      0           +16.4 FF  19 edges   0      8,732        ``t9_top_grid_route``
S7      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s7_slice_signoff``
F3      both        own checks   +24 flat   0           +14 FF                                   ``f3_final_own_checks``
P4      both        power        n/a                                                             ``p4_block_power``
S8      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s8_slice_signoff``
T11     creuse_ha   sign-off     +75.8      0           +13.7 FF  19 edges   0      8,732        ``t11_top_signoff``
C4      both        CI           n/a                                                             ``c4_ci_clean_clone``
G1      creuse_ha   global rte   n/a                              7 to 148                       ``g1_band_corner_trials``
C5      both        CI           n/a                                                             ``c5_ci_eight_cores``
V2      ha_slice    mutants      n/a                                                             ``v2_slice_mutants_top_bench``
S9      ha_slice    sign-off     +28.6      0           +18.3 FF  0          0      4,555        ``s9_slice_signoff``
S10     ha_slice    release      +28.6      0           +18.3 FF  0          0      4,555        ``s10_slice_release``
T12     creuse_ha   sign-off     +75.8      0           +13.7 FF  19 edges   0      8,732        ``t12_top_signoff``
C6      both        CI           n/a                                                             ``c6_ci_clean_clone``
V3      creuse_ha   mutants      n/a                                                             ``v3_survivor_port_traces``
S11     ha_slice    sign-off     +47.6      0           +16.4 FF  0          0      4,362        ``s11_slice_scan_order``
T13     creuse_ha   sign-off     +65.2      0           +6.5 FF   21 edges   0      8,426        ``t13_top_scan_order``
C7      both        CI           n/a                                                             ``c7_ci_clean_clone``
F4      both        own checks   +47 flat   0           +6 FF                                    ``f4_final_own_checks``
S12     ha_slice    release      +47.6      0           +16.4 FF  0          0      4,362        ``s12_slice_release``
V4      creuse_ha   mutants      n/a                                                             ``v4_mutants_tool_row``
C8      both        CI           n/a                                                             ``c8_ci_eleven_cores``
V5      creuse_ha   mutants      n/a                                                             ``v5_mutants_patience_retry``
R1      both        sign-off     +56.4      0           +1.4 FF   307 edges  0      8,727        ``r1_clean_rebuild``
R2      ha_slice    sign-off     +47.6      0           +16.4 FF  0          0      4,362        ``r2_strip_gaps``
R2      creuse_ha   GDS          +39.6      0           +14.3 FF  5 edges    0      8,423        ``r2_strip_gaps``
R3      creuse_ha   sign-off     +97.5      0           +11.6 FF  0          0      8,403        ``r3_top_signoff``
F5      both        own checks   +47 flat   0           +11 FF                                   ``f5_final_own_checks``
C9      both        CI           n/a                                                             ``c9_ci_clean_clone``
R4      creuse_ha   sign-off     +105.8     0           +14.3 FF  2 edges    0      8,359        ``r4_top_placement_repair``
F6      both        own checks   +47 flat   0           +14 FF                                   ``f6_final_own_checks``
C10     both        CI           n/a                                                             ``c10_ci_clean_clone``
R5      ha_slice    release run  +47.6      0           +16.4 FF  0          0      4,362        ``r5_release_clean_clone``
R5      creuse_ha   release run  +105.8     0           +14.3 FF  2 edges    0      8,359        ``r5_release_clean_clone``
C11     both        CI           n/a                                                             ``c11_ci_clean_clone``
C12     both        CI           n/a                                                             ``c12_ci_clean_clone``
R6      ha_slice    sign-off     +64.7      0           +17.8 FF  0          0      4,372        ``r6_release_repairs``
R6      creuse_ha   sign-off     +69.2      0           +9.0 FF   0          0      8,338        ``r6_release_repairs``
F7      both        own checks   +63 flat   0           +9 FF                                    ``r6_release_repairs``
R7      ha_slice    sign-off     +64.7      0           +17.8 FF  0          0      4,372        ``r7_extracted_limits``
R7      creuse_ha   sign-off     +69.2      0           +9.0 FF   0          0      8,338        ``r7_extracted_limits``
F8      both        own checks   +63 flat   0           +9 FF                                    ``r7_extracted_limits``
C13     both        CI           n/a                                                             ``c13_ci_clean_clone``
V6      creuse_ha   mutants      n/a                                                             ``v6_survivor_port_traces``
C14     both        CI           n/a                                                             ``c14_ci_clean_clone``
V7      ha_slice    bench        n/a                                                             ``v7_slice_model_corrections``
V8      ha_slice    bench        n/a                                                             ``v8_slice_model_notice_rule``
C15     both        CI           n/a                                                             ``c15_ci_clean_clone``
R8      ha_slice    sign-off     +64.7      0           +17.8 FF  0          0      4,372        ``r8_clean_rebuild``
R8      creuse_ha   sign-off     +69.2      0           +9.0 FF   0          0      8,338        ``r8_clean_rebuild``
F9      both        own checks   +63 flat   0           +9 FF                                    ``r8_clean_rebuild``
======  ==========  ===========  =========  ==========  ========  =========  =====  ===========  ==============================
