Density and fill
================

The kit's density deck (``run_drc.py --density_only``) on the first sealed GDS, with plain fill
cells in every gap of the rows and the kit's metal fill (``filler.py -rd no_activ``), reported::

    Activ      Density % = 32.58%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 11.65%  [Min = 15.00%]
    M2Fil.h   window (800,400)-(1600,1200)   ratio_percent : 14.735

The kit's Activ and GatPoly fill would lie over the fill cells, and fill may not cover a cell.
Three steps followed, each checked with the deck:

1. Decap cells take the white space of the rows before detailed routing
   (``flow/scripts/decaps.tcl``, 71,180 cells), and fill cells close the narrow gaps after it.
   A decap carries a little more Activ and GatPoly than a fill cell of the same width, and the
   decaps also feed the grid. Activ rose to 35.1% and GatPoly to 12.4%.
2. ``flow/scripts/device_fill.py`` puts Activ and GatPoly tiles wherever no cell stands: the
   band between the pad ring and the core ring, the gaps between bond pads and the two blocked
   gaps between SRAMs. It placed 6,162 Activ tiles and 18,511 GatPoly tiles.
3. The kit's metal fill keeps 1.5 to 2 um between its squares and left 800 um windows of the
   routed core under the 25% local minimum of Metal2 to Metal5. ``flow/scripts/metal_fill.drc``
   adds 1 um wide strips and squares at the rules' 0.42 um spacing in every window under 30%.
   With squares alone one Metal2 window still read 24.5%.

.. list-table:: Density, percent of the die
   :header-rows: 1

   * - layer
     - fill cells, kit metal fill
     - decaps
     - tiles and own metal fill
   * - Activ (35 to 55)
     - 32.58
     - 35.12
     - 37.79
   * - GatPoly (15 or more)
     - 11.65
     - 12.42
     - 19.41
   * - Metal2 (35 to 60, window 25)
     - (no routing yet)
     - 37.81, window 14.7
     - 42.53, windows pass
   * - Metal3 / Metal4 / Metal5
     - (no routing yet)
     - 46.5 / 47.4 / 46.8
     - 51.3 / 52.0 / 51.5
   * - density markers
     - 53
     - 12
     - 0

The first column comes from the placed design after global routing, streamed for this test, so
its metal figures say nothing.

On the routed chip
------------------

The same three steps in the flow's final stage (``make fill``), on the routed database of the second
pass (run A of ``runs/second_pass.rst``), gave a clean density deck::

    Activ      Density % = 37.81%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.44%  [Min = 15.00%]
    Metal1     Density % = 47.39%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 42.57%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 51.40%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 52.01%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 51.47%  [Min = 35.00%,  Max = 60.00%]
    DENSITY PASS: no marker in 1 report(s)

The own metal fill found 34, 29, 28 and 29 thin windows on Metal2 to Metal5 before it filled them.
The spacing rules of the fill layers (``AFil``, ``GFil``, ``MFil``) are judged by the main deck in
sign-off's ``drc`` check, whose result is in the second pass record.
