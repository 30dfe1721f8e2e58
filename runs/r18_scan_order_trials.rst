.. ============================================================================
.. r18_scan_order_trials.rst  Hold-buffer causes and scan order trials
.. ============================================================================

=========================================
Run 18: Hold-Buffer Causes and Scan Order
=========================================

Run 18 is the groundwork of release 1.2. It classifies the hold buffers of
run 16, proves the cause of the worst shift hold path of release 1.1, and
tries the scan orders and flow changes of the plan on run 16's placement.
Each trial rebuilt the block from the clock tree stage to the final
database in a build folder of its own, on run 16's placed database, and
was timed with ``signoff run --only slack,power`` and the project's own
checks. No trial is a release candidate. The settings that run 19 took
from them are given at the end.

1 Hold Buffers of Run 16
========================

``make hold-classes`` puts each hold buffer in a class by the worst path at
FF, in either mode, into the pins that it serves, with the parasitics of
the project's own extraction. The 6,899 buffers of run 16 fall into the
classes given in the table below.

=========================================  =======  ========
Class                                      Buffers  Area um2
=========================================  =======  ========
scan path between flops                    4,169    330.1
scan input port to the first flop          95       7.9
nets untimed at sign-off                   791      65.9
shift capture between the two trees        537      44.0
data port path                             920      73.3
SRAM input                                 254      19.7
functional path within one domain          133      9.9
total                                      6,899    550.8
=========================================  =======  ========

Of the 4,169 buffers on scan paths, 4,134 serve a step between flops of
different gates or of a gate and the free branch, 30 a step within one leaf
net and 5 a step between two leaf nets of one gate. The 791 untimed
buffers sit on scan_en and the nets behind it, 470 of them reaching scan
enable pins. The flow timed scan_en from the clk_core edge rather than from
the mean register arrival, so every enable pin read about 260 ps short of
hold, and both sign-off modes hold the net constant. The capture class
holds the paths from link registers into core registers in shift, where
the link tree was about 48 ps earlier at FF.

The worst path of each class at FF, with the buffers in place, is given in
the table below from the class reports (build/tif/targets/6_final/
hold_classes/worst_func.rpt and worst_shift.rpt).

=============  =====  ==============================================  ========
Class          Mode   Start and end                                   Slack ps
=============  =====  ==============================================  ========
scan path      shift  u_tracker.stage_key[28] to                      +14.0
                      u_inflight.announce_key[2]/SI
scan input     shift  scan_in[9] to u_tracker.g_pair_row[8]           +5.6
                      .g_pair[28].same_bucket/SI
capture        shift  u_d2d.u_tx_req_fifo.read_gray[3] to its         +57.4
                      read pointer synchronizer's first stage
data port      func   d2d_rx_valid to u_d2d.rx_pin_valid/D            +23.8
SRAM input     func   u_way3.write_tag_data_q[32] to                  +22.8
                      u_way3.u_tag_ram.u_macro/wd_in[32]
functional     func   u_d2d.u_rx_rsp_fifo.read_data[1] to             +25.7
                      u_tracker.rack_q_clean/D
=============  =====  ==============================================  ========

2 The scan_in[9] Path at FF
===========================

The worst shift hold of release 1.1 at FF, +3.1 ps at sign-off, runs from
scan_in[9] to the SI pin of u_tracker.g_pair_row[8].g_pair[28].same_bucket,
the first flop of chain 9. The sign-off path report gives the cause in
three parts.

::

  reference register u_tracker.g_entry[14].awaited[44]/CLK,  early clock  184.8 ps
  input external delay                                                    0.0 ps
  scan_in[9], two inverters of placement repair, one hold buffer         +69.7 ps
  data arrival                                                            254.5 ps
  first flop's clock, late (clkbuf_leaf_53, ungated branch)               233.8 ps
  uncertainty 8.0, library hold time 9.7                                 +17.7 ps
  data required                                                           251.4 ps
  slack                                                                    +3.1 ps

- The port budget counts from the mean register arrival of scan_clk. The
  sign-off helper names the register nearest that mean as the reference
  pin, here a gated awaited flop, whose early arrival at FF is 184.8 ps.
- The first flop of the chain sat on a long free branch (five levels below
  clkbuf_leaf_0), whose late arrival is 233.8 ps. The stitch had chosen it
  by position alone. Of the 49 ps between the two arrivals about 28 ps are
  real, the flop being that much later than the mean, and about 21 ps are
  the 5% derates on the clock path down to clkbuf_2_0, which the two
  share but which no reconvergence credit returns, since the port's
  reference is a clock pin and not the launching register.
- The data path took 69.7 ps, one hold buffer included.

The cause given as probable in release 1.1, that the gated flops had moved
the mean, is therefore not the whole one. The mean does lie among the gated
flops, but the slack is set by a late first flop and by the derate that a
port path cannot get back.

``make targets`` reads +5.6 ps for the same endpoint on the same database.
Its session names another reference register for the mean,
u_inflight.gen_entry[7].waiting_q[44], whose early arrival is 177.8 ps, and
its extraction gives the first flop's clock 223.6 ps, 10.2 ps less than
sign-off's. The data path is within 0.6 ps. The project's figure leaves out
nothing of the path and adds nothing to it. It differs by the extraction
and by the reference register that the extraction leads the helper to.

3 Trials
========

Every trial carries the delay chain on scan_clk to the link tree (plan,
section 4.8) and the flow's budget on scan_en from the mean register
arrival (plan, section 7.2), and differs in the scan order and the setup
margin. The results are given in the table below against run 16.

=============================  ========  ========  ========  ========  ========
Figure                         Run 16    18a       18b       18c       18d
=============================  ========  ========  ========  ========  ========
scan order                     position  bands of  tree,     tree,     tree,
                                         6 ps      latest    nearest   nearest
                                                   first     first     first
setup margin of the flow       30 ps     30 ps     30 ps     30 ps     40 ps
chain wire, flop to flop       17.4 mm   29.2 mm   40.1 mm   32.1 mm   32.1 mm
hold buffers                   6,899     3,220     2,824     2,702     2,580
hold-buffer share              6.58%     3.20%     2.93%     2.76%     2.64%
standard-cell area (um2)       8,364.9   8,099.4   8,005.2   7,990.9   7,969.0
standard-cell power (S)        10.241    10.253    10.182    10.182    10.188
setup, func SS (S)             +58.1     +57.9     +50.8     +50.9     +63.4
hold, func FF (S)              +15.7     +14.9     +12.2     +16.5     +13.3
hold, shift FF (S)             +3.1      +13.9     +12.2     +14.3     +13.3
clk_core insertion at SS       323.6     335.5     .         323.0     321.0
=============================  ========  ========  ========  ========  ========

Power and slack are from sign-off (S), in mW and ps, the rest from the
project's checks. Trial 18b was not given the clock check.

- 18a ordered each chain by bands of 6 ps of clock arrival, nearest group
  first within a band. It cut the hold buffers by half, but the chain wire
  rose by 12 mm, and the standard-cell power rose by 0.012 mW over run 16.
  A level-2 clock net of clk_core came out of routing 5.5 fF heavier,
  which made its insertion delay at SS 335.5 ps.
- 18b followed the clock tree depth first, latest branch first. Neighbors
  then share the longest clock path, which cut the hold buffers further,
  but jumping between branches by arrival made the chain wire 40 mm.
- 18c took the nearest branch first within the same depth-first order. It
  kept the hold buffers of 18b and most of the wire of 18a, and the power
  fell by 0.06 mW below run 16. Setup at sign-off fell to +50.9 ps, on the
  tracker's availability path from u_tracker.g_entry[24].valid, because the
  new scan wires moved the placement around it.
- 18d is 18c with the flow's setup margin raised from 30 to 40 ps, which
  took setup back to +63.4 ps for 22 um2 less area, since the repair found
  other moves.

Two other changes were tried and dropped. Tapping the clock gates one or
more levels higher on the tree, to bring the gated registers to the free
ones' mean arrival, moved only 5 of 156 gates: the tree builder had already
balanced every gated group to within 2 ps of the free registers' mean at
SS, and the five moves widened the register span at SS to 204.0 to 334.4
ps. The layout tool's power recovery after the tree, with a setup margin of
100 ps, changed no cell, because the worst slack at that stage, +35 ps, was
under the margin.

4 Decision
==========

Release 1.2 takes the order of 18c with the setup margin of 18d: chains are
re-ordered depth first over the clock tree, nearest branch first, after the
tree, and the repairs after the tree aim at 40 ps of setup. Run 19 built
that flow from synthesis with the margin raised for placement as well,
which moved the placement and missed the power goal. Run 20 keeps 30 ps up
to placement, so its placement is run 16's and its routed block that of
18d. The hold slacks at FF of 18d are 2.4 ps under release 1.1's in
func, at an SRAM data pin that hold repair took to its 15 ps margin in the
flow's own timing, and 10.2 ps over it in shift.

5 Not Checked
=============

The trials ran from run 16's placement, so their figures are not those of
a build from synthesis, whose placement differs a little (run 19). The
trials' power and slack come from partial sign-off runs without the clock,
electrical and layout checks. Trial 18b had no check of its clock tree.
