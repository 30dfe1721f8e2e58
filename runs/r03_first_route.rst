.. ============================================================================
.. r03_first_route.rst  First routed block, sign-off timing group
.. ============================================================================

===================================
Run 03: First Routed Block, Timing
===================================

The block of commit 5759ae8 was routed with no router violations and timed
by the sign-off command's timing group alone. The functional mode passed
setup and hold at SS, TT and FF (setup +23.0 ps at SS, hold +16.7 ps at
FF). The report's failing lines were these.

::

  fail setup/shift/SS: -0.17475 ns, rst_core_n to u_lookup.rd_victim[3]$_DFFE_PP_/D; 1618 of 10817 endpoints miss
  fail hold/shift/FF: -0.012848 ns, u_d2d.u_tx_rsp_fifo.read_gray[3]$_DFFE_PP_/QN to
       u_d2d.u_tx_rsp_fifo.u_read_pointer_sync.first_stage[3]$_DFF_P_/D; 14 of 10816 endpoints miss
  fail slew/func/SS: 20 pins over; worst rebuffer593/A 0.3575 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core

In shift mode both trees run on scan_clk, so the crossing paths between the
two domains become paths of one clock with real hold checks, which the
flow's functional-only hold repair had never seen. The flow now adds the
shift-mode scenes before every repair. The reset ports reach every
register through the bypassed reset synchronizers in shift mode, and the
slew misses came from a repair chain, both mended in the flow and its
constraints for run 04.

==================  ========  ========
Figure              Run 03    Run 04
==================  ========  ========
shift setup SS      -174.8    +4,823
shift hold FF       -12.8     +13.7
func setup SS       +23.0     +27.1
func hold FF        +16.7     +13.2
slew misses         20        0
==================  ========  ========
