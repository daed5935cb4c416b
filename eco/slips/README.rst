SLIPS ECO
=========

Release 1.4 adds the read-only quadrant-slip counter ``SLIPS`` (0x48) and
bit 4 of ``CLEAR`` to release 1.3 by a functional ECO on its routed top
(dingo-cpr specification, Slip counter). The frozen sources stay as they
are, so that make still rebuilds release 1.3; the change lives here.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - unwrap (registered step flags), status counters (popcount, 32-bit
       count, clear bit 4), register file (0x48, bit 4 of the clear
       request, the write error bound) and the top's wiring
   * - ``model.patch``, ``tests.patch``
     - the model's ``SLIPS`` and the cases that read it (burst ends, clears
       that meet steps, each reset alone, the first cycle after each reset,
       0x4C, the visibility edge, an 8-step burst)
   * - ``tb.patch``
     - the bench's case folder, and the four-state bench's read of 0x48
   * - ``copy.mk``
     - ``make eco-copy``: copies ``rtl/``, ``model/``, ``tb/`` and the case
       generator to ``build/eco_slips``, applies the patches there in the
       order above and writes the cases with the patched generator
   * - ``start_digests.py``, ``start.digests``
     - digests of release 1.3's final files (make-signoff-4);
       ``make start-digests`` compares a build with them
   * - ``patch.py`` and its modules
     - the functional patch (below)
   * - ``layout/``
     - the layout stages, run in the layout tool
   * - ``frozen_except.py``
     - writes the ``[frozen]`` table of ``signoff/dingo_cpr_slips.toml``

``designs/dingo_cpr_slips.json`` names the patched copy, and
``signoff/dingo_cpr_slips.toml`` is the ECO's sign-off configuration, with
the top's locked limits and its own goals. The level ``dingo_cpr_slips``
(``flow/dingo_cpr_slips``) synthesizes the patched copy with the frozen
script and settings.

Stages
------

Each stage reads the database of the one before and saves its own, as the
flow's stages do (``make LEVEL=dingo_cpr_slips STAGE``).

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``eco-patch``
     - compares the new netlist with the start register by register, by
       function in functional mode: registers new or with changed next
       state; copies their fan-in cones from the new netlist (registers,
       ports after their buffers, macro pins and tree nets near the new
       logic as the boundary); lists the start cells left dead, which the
       stage removes, before any layout runs
   * - ``eco_1_patch``
     - applies the edit script to release 1.3's final database; new cells
       are unplaced, new flops are the frozen swap's scan cell with SE on
       ``scan_en``
   * - ``eco_2_place``
     - start cells locked; fillers taken out only where new cells need
       sites, the rest kept by name; new cells placed near their logic and
       legalized
   * - ``eco_3_scan``
     - each new flop joins a chain of its own clock beside a member on the
       same leaf; chain ends, ports and synchronizer pairs kept
   * - ``eco_4_clock``
     - each new flop on an existing leaf of its branch, the nearest with
       room that clocks no port register; no tree cell changes
   * - ``eco_5_route``
     - incremental routing of the nets whose pins changed; the M8 and M9
       grid is compared before and after
   * - ``eco_6_repair``
     - timing repair on the routed extraction with every start instance
       left untouched: new buffers and sizes of new cells only
   * - ``eco_7_fill``
     - fill of the remaining gaps, under new names
   * - ``6_final``
     - the flow's final stage: database, DEF, netlist and SPEF

``make LEVEL=dingo_cpr_slips patch-equivalence`` proves the patched
netlist equal to the new synthesized one with registers paired, and
``make LEVEL=dingo_cpr_slips eco-zoom`` draws the areas that the ECO
touched. The offscreen window exits 0 even after an error, and the target
judges its log by lines that begin with ``zoom:``, which its error
messages begin with too, so a failed drawing can pass the target (found
while writing ``clock-zoom``, which judges its log and picture; not
fixed).
