====================================
Crossings and structure, first look
====================================

The first run of the logic groups on the routed layout (logic-1) failed
structure and crossings::

  fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7
  fail unread_input: 6 unread inputs not listed ...: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ...
  fail unlisted/func: 1238 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
       u_ahb_bridge.u_core_reset_sync.stage (fabric_clk), core_rst_n (asynchronous) to
       u_sequencer.unit_taken[1] (core_clk), ...

The latch is the scan lockup latch and the unread inputs are the AHB byte
address, size and htrans[0], which a word-only slave does not need. Both went
into the configuration with their reasons.

The 1,238 crossings were the real finding. The reset synchronizer selected
the raw pin in test mode, and synthesis built the select as an OA222 with a
consensus term (pin AND synchronized reset) that case analysis on test_mode
cannot block. Every register therefore had a structural path from the raw
pin. Test mode now only skips the 16-cycle release stretch, inside the
synchronizer's own flop, so the raw pin reaches the two pin flops alone and
the bridge synchronizes a single flop.

The next run found the request synchronizer cleared by the internal core
reset (listed under gated_by) and the fabric part of scan chain 7 ending on
the core reset synchronizer's first stage, whose output then also fed the
lockup latch::

  fail synchroniser/u_reset_sync.rst_q: ... stage 1 of 2 (u_ahb_bridge.u_core_reset_sync.stage) must feed
       one flip-flop of its own clock and nothing else, and feeds scan_lockup_7, u_ahb_bridge.u_core_reset_sync.q

The scan stitch now closes every chain part with the last flop that is no
synchronizer first stage. Its earlier rule, which rotated the last flop one
place back, could swap two first stages back and forth and stop the flow.
After both fixes structure passes 7 of 7 items and crossings 8 of 8.
