=====================================================================
R15 views: Liberty models set to flat timing
=====================================================================

1 Run
=====

The hand-off views were written from R15's final database
(``6_final.odb`` and ``6_final.spef`` of R14's build folder) by
``scripts/write_views.tcl`` as of this record, one corner a session, and
compared with flat timing by ``scripts/compare_views.tcl`` under the
functional SDC on 3 threads. The commands are those of ``make views`` and
``make compare-views``, pointed at that database.

2 Cause
=======

With the models as ``write_timing_model`` writes them, the comparison at SS
failed at 14 of 20 checks. The worst lines of its table were:

.. code-block:: text

   slow   input     axi          133 setup       63.83      96.26      32.43  over
   slow   input     reset          2 setup      102.43     517.68     415.25  over
   slow   output    axi           55 hold       135.84     269.06     133.22  over

The input constraints lack the SDC's derates, and each output has one
clock-to-output arc from its latest path, which the chip's hold check would
also use. The reset's row differed for a reason in the comparison itself.
Its maximum delay ignores clock latency, so flat timing also ignores the
reference arrival in the delay of ``axi_arvalid``, while the wrapper had
that arrival folded into the delay.

3 Fix
=====

A third session of each corner times the block flat at zero port delay,
without uncertainty and with the SDC's 4 fF output load. It sets every
constraint to its flat value with derates and shifts each clock-to-output
table to the flat arrival without derates, the latest in
``comber_dwu_CORNER.lib`` and the earliest in the new
``comber_dwu_CORNER_min.lib``. The comparison reads the two with
``read_liberty -max`` and ``-min``, and gives each path from ``core_rst_n``
to an output its own maximum delay, shortened by the folded arrival.
Three trials failed before this. Paths selected by ``-through`` an input
port found none. ``unset_input_delay`` left the SDC's delays with a
reference pin in place, which moved the fab outputs' arcs by 1,250 ps.
The tables matched at no load read up to 5.8 ps off at 4 fF.

.. code-block:: text

   write_views: comber_dwu_slow constraints moved by 12.6 to 372.6 ps
   write_views: comber_dwu_slow clock-to-output moved by -0.9 to 4.7 ps
   write_views: comber_dwu_slow_min clock-to-output moved by -712.2 to -12.4 ps
   compare_views: slow within 4 ps, table in .../compare_views_slow.csv
   write_views: comber_dwu_fast constraints moved by 7.2 to 224.1 ps
   write_views: comber_dwu_fast clock-to-output moved by -0.9 to 2.1 ps
   write_views: comber_dwu_fast_min clock-to-output moved by -410.3 to -5.9 ps
   compare_views: fast within 4 ps, table in .../compare_views_fast.csv

4 Result
========

The following table gives each group's flat slack in ps, with the model's
difference in parentheses. Every check passes, within 1.9 ps at SS and
0.7 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``axi_*`` inputs
     - 63.8 (+0.9)
     - 52.8 (+0.3)
     - 237.6 (+0.4)
     - 17.1 (+0.1)
   * - ``px_ready``
     - 119.4 (+0.8)
     - 59.9 (+0.5)
     - 307.6 (+0.2)
     - 16.6 (+0.2)
   * - ``ahb_*`` inputs
     - 674.1 (+0.6)
     - 43.8 (+0.4)
     - 942.8 (+0.2)
     - 16.0 (+0.2)
   * - ``core_rst_n``, ``fab_rst_n``
     - 102.4 (-1.0)
     - 56.4 (+0.4)
     - 247.4 (-0.6)
     - 21.9 (+0.1)
   * - ``scan_in``, ``scan_en``
     - 110.0 (+0.9)
     - 30.7 (+0.3)
     - 279.6 (+0.4)
     - 14.2 (+0.1)
   * - ``axi_*`` outputs
     - 64.4 (-0.0)
     - 135.8 (+0.7)
     - 210.8 (-0.1)
     - 63.8 (+0.2)
   * - ``px_*`` outputs
     - 196.3 (+0.6)
     - 104.2 (+0.6)
     - 337.4 (+0.6)
     - 56.6 (+0.0)
   * - ``ahb_*`` outputs
     - 446.1 (+0.3)
     - 122.9 (+1.9)
     - 854.5 (+0.5)
     - 60.2 (-0.2)
   * - ``irq``
     - 1227.6 (+0.2)
     - 118.1 (+0.8)
     - 1298.9 (+0.2)
     - 56.6 (+0.2)
   * - ``scan_out``
     - 145.4 (+0.3)
     - 84.0 (+0.7)
     - 271.0 (+0.3)
     - 40.8 (+0.2)


5 Not checked
=============

The views of this record come from R15's database, which is not signed off
by one uninterrupted run. The arcs session took about 3 minutes a corner
on 3 threads. Which output paths pass an SRAM, whose arcs flat timing
derates by 10% while a chip derates the model's arc by its own factor, was
not checked.
