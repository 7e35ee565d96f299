Views check and the tie net, rebuilt at commit d3b49a1
=======================================================

Every level was rebuilt from a clean checkout of commit d3b49a1 on a new
machine and signed off again with one ``make signoff`` (8 threads). The
design files are those of commit 8c79313, and the layouts came out the
same: each level's sign-off passed its record check (18 of 18 figures
within 2 % of ``signoff.csv``). Revision A gave SIGNOFF PASS (30 checks),
and revisions B and nve_revb_eco1 SIGNOFF OPEN (30 passed, parasitics
open). B's equivalence with the frozen netlist, the targets, scan shift and
four-state runs of both revisions, and nve_revb_eco1's bench runs and scan
shift passed. The make run ended with ``failed: revb-signoff``, from the
views step, which ran the check of commit d3b49a1 and failed on revision A
as at commit 8c79313. This run decided two things. Revision A's
views check had compared two timers that read output ports differently, and
the check now compares each timer with itself where they differ. The
sign-off's parasitics check on revision B still splits the same tie net, so
its ``tool:`` rows stay.

Revision A's views check
------------------------

At commit 8c79313 the views check failed on hold at the slow corner: the
views read back gave +0.381 ns and the ECO stage's report +0.300 ns. We
timed revision A's routed database of this run in the layout tool and, from
the same netlist, constraints and SPEF, in the open timer, one session each:

==============================  ================  ================
path, func mode, slow corner    layout's timer    open timer
==============================  ================  ================
worst hold, every endpoint      +0.300 ns         +0.381 ns
hold to m_axis_tuser[6]         +0.300 ns         +0.469 ns
setup to m_axis_tuser[6]        +2.983 ns         +3.151 ns
hold from s_axis_tdata[0]       +0.777 ns         +0.776 ns
setup from s_axis_tdata[0]      +2.673 ns         +2.674 ns
worst hold, registers only      +0.381 ns         +0.381 ns
==============================  ================  ================

Both timers use the same reference pin (u_gram.product_ii[22]), whose
clock arrives at 1.596 ns early and 1.764 ns late. At an input port both
take the arrival on the side of the launch. At an output port the layout's
timer takes the side of the capture (late for hold, early for setup), and
the open timer the side of the data path (early for hold, late for setup),
so the open timer reads every output port better by the pin's early-late
spread, here 0.168 ns. The worst hold path in the open timer is then a
register path, and in the layout's timer the output port:

::

    layout's timer   1.7638 ^ u_gram.product_ii[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                     0.3003   slack (MET)
    open timer       1.5952 ^ u_gram.product_ii[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                     0.4687   slack (MET)

The sign-off runs the open timer, so it reads the same output ports with
the same optimism. Revision A meets them in the stricter reading as well.

The views were right. The check had compared the views in one timer with
the layout in the other, and passed before only while the worst hold path
was a register path. It now reads the netlist, SDC and SPEF of each mode
and corner in both timers:

- the layout's timer must time them within 10 ps of the ECO stage, at every
  endpoint;
- the open timer must agree with the layout's timer within 10 ps on the
  worst setup and hold of every path group but the output ports, which are
  grouped on their own;
- at the output ports the open timer may read better, never more than
  10 ps worse.

The groups other than the output ports are compared as one worst figure,
since the two timers file the recovery checks of ``core_rst_n`` in shift
mode under different groups (``asynchronous`` and ``path delay``). An
earlier version that compared group by group failed on that alone.

Results on revision A's views of this run:

::

    timing layout func slow setup +0.064 ns, hold +0.300 ns (route stage +0.064, +0.300), ...
    timing open func slow setup +0.064 ns, hold +0.381 ns, ...
    timers func slow inside setup +0.064/+0.064, hold +0.381/+0.381 ns; outputs setup +1.992/+2.161, hold +0.300/+0.468 ns (layout/open)
    timers shift slow inside setup +1.113/+1.114, hold +0.381/+0.381 ns; outputs setup +20.115/+20.139, hold +0.300/+0.468 ns (layout/open)
    check-views: PASS

Revision B's views of this run, checked with the same script from the
same build, also passed, and so did the pin comparison:

::

    timing layout func slow setup +0.074 ns, hold +0.316 ns (route stage +0.074, +0.316), ...
    timers func slow inside setup +0.074/+0.073, hold +0.317/+0.316 ns; outputs setup +2.118/+2.296, hold +0.451/+0.564 ns (layout/open)
    check-views: PASS
    pin-compare: PASS, 291 pins

The check was run twice on bad input, at the slow corner in func mode. With
the slow SPEF's capacitance unit raised from 1.12 to 1.40 pF in a copy of
the views, both timers read -0.483 ns of setup, and the check stopped with
``FAIL timing layout timer func slow: the hand-off views time more than 10
ps away from the route stage``. With that SPEF given to the open timer alone,
the layout tool matched the ECO stage and the comparison of the two timers
stopped:

::

    timers func slow inside setup +0.064/-0.482, hold +0.381/+0.380 ns; outputs setup +1.992/+1.887, hold +0.300/+0.501 ns (layout/open)
    FAIL timers func slow: the open timer reads inside max +0.064/-0.482, outputs max +1.992/+1.887 ns against the layout's timer

Revision B's tie net
--------------------

The sign-off's parasitics check on revision B failed as at commit 8c79313,
on the same net and the same wire:

::

    OPEN  parasitics   0 of 3 items passed, 592 s
            fail slow_1p08V_125C: 1 of 100257 loaded nets have no or partial parasitics (unrouted or open?): spare_street2_5_low_3

In the sign-off's SPEF the net has two resistor trees, one from the tie
cell to the XNOR gate and one from the multiplexer to the AOI gate, and no
resistor joins them across the Metal2 wire from (929.28, 1638.42) to
(929.28, 1640.10) um.
In the DEF that wire is a path of its own, and both its ends lie on points
of other paths: its lower end on points of three Metal2 paths and a Via1,
all listed after it, and its upper end on the first point of a Metal2 path
listed before it and on a Via2 listed after it. The sign-off's extractor
builds its network from the database that the open tool reads from the DEF.
We have not traced how that reader joins such paths. The sign-off's LVS on
the GDS passed again, and at commit 8c79313 the flow's extractor, reading
the final DEF with the sign-off's rules and via resistances, joined all
nine pins (``config_crossing.rst``). The rows therefore stay under
``tool:`` in ``signoff/pending``. Revision B and nve_revb_eco1 are not signed off.
