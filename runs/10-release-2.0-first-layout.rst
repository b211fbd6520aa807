First layout of release 2.0
===========================

Release 2.0 gates each macro clock pin by its port's access enable, places spare cells, and is laid out
anew from synthesis in release 1.1's slot. The first layout is commit 46a5903: the RTL of e926f24 and
the flow of c68ec8e, with the sign-off configuration of 46a5903. It routed with no overflow and no
router violation (DEF digest b3b06b224e1b...), and the whole sign-off, run on eight cores, failed three
checks::

    FAIL  structure    6 of 7 items passed, 109 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
    FAIL  electrical   15 of 19 items passed, 386 s
            fail slew/func/SS: 7 pins over; worst _18781_/A2 0.4869 ns (at most 0.32), u_apb_clk_mux.u_mux/B2 0.4862 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    PASS  frozen       3 of 3 items passed, 196 s
    PASS  power        5 of 5 items passed, 904 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 51.133, recorded as 82.347 (within 1.65)
    SIGNOFF FAIL frltx (not signed off): 27 passed; failed: structure, electrical, record

The gates did what they were for: power in the workload fell from release 1.1's 82.3 mW to 51.1 mW,
and the frozen check found release 1.1's outline, pins and pin order unchanged. Setup was +106.3 ps
and hold +20.3 ps (FF) at worst. The record check fails on any release whose power moves by more than
2%, and is brought to the new figures by the sign-off of the release.

Causes and fixes
----------------

- The seven slew misses were on ``test_mode``. A repair had put an HB1 delay cell on it, which drove
  the register clock select and six other pins with a 487 ps slew. ``test_mode`` is static in every
  mode, so the flow's timer never judged its slew. The flow now gives ``test_mode`` a kept buffer beside
  its pin and keeps the buffered net as it is.
- ``scan_en`` reached the pix clock controller's synchroniser straight from its pin, because the repair
  had taken the earlier port buffer's place with a hold delay cell. It now gets a kept buffer too.
- The spare cells' open outputs are no constant output to the structure check, which refuses an allow
  entry that matches nothing. The groups are listed in a comment of the configuration instead.

The review of the plan (doc/design_review.rst, G1 to G15) ran beside this layout. Its serious finding,
spare flip-flops clocked from the raw PLL pins ahead of the clock controllers, was fixed in the same
round, and the gates are now sized in the placement stage so that CI's equivalence proof covers them.

Own checks on this layout
-------------------------

``make measure`` (views of this layout): frl_clk and pix_clk insertion 190.3 and 215.3 ps at SS, skew
30.9 and 39.8 ps, macro pins 7.0 and 13.3 ps ahead of their flops' mean, every gate enable with at
least 671 ps of setup and 112 ps of hold slack at SS and FF. The register clock measurement failed
because it looked for release 1.1's tree root by name. It now finds the root from the register file's
flops. ``make test_macro_clocks``: all 20 pins' toggles equal their accesses in the workload.
