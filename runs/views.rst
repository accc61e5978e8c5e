Hand-off views
==============

Ninth pass (release 1.1)
------------------------

The views of release 1.1 were built by ``make views`` from the ECO build of the ninth pass (``build/flow/eco``, the
database that its whole sign-off run passed, at ``78a0863``) in the release clone, and read back by
``make views-check``: 27 passed, 0 failed. Each corner's timing model was written in a session of its own, with
that corner's Liberty alone loaded. The models put every port group inside its budget at every corner (setup, ns;
*block* is the block's share of the period):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Slow: block, slack
     - Typical
     - Fast
   * - host in (``ho_ready``)
     - 3.4
     - 3.521, +1.329
     - 2.170, +2.680
     - 1.388, +3.462
   * - host out (``ho_data[34]``)
     - 3.4
     - 2.639, +2.211
     - 1.574, +3.276
     - 0.955, +3.895
   * - target in (``to_ready``)
     - 4.3
     - 2.677, +1.273
     - 1.654, +2.296
     - 1.103, +2.847
   * - target out (``to_data[1]``; ``to_data[17]`` at fast)
     - 4.3
     - 2.662, +1.288
     - 1.588, +2.362
     - 1.006, +2.944
   * - ring in (``ring_in_data[7]``)
     - 16
     - 3.320, +20.420
     - 1.991, +21.749
     - 1.260, +22.480
   * - ring out (``ring_out_data[4]``)
     - 16
     - 3.112, +20.628
     - 1.815, +21.925
     - 1.084, +22.656

The GDS equals the ECO build's ``final.gds``, the LEF reads, every supply pin of the power netlist is on VDD or VSS,
Yosys links the plain netlist (59,437 cells), and each SPEF and SDC reads with the netlist in both modes. The
damaged-view cases (``make views-check-cases``) ran on these views: the LEF with a pin removed fails on
``pin hi_valid is missing``, and the truncated slow Liberty fails as unreadable.

Eighth pass (first build of release 1.1, superseded)
----------------------------------------------------

The views of the first build of release 1.1 were built by ``make views`` from the ECO build of the eighth pass (``build/flow/eco``,
the database that its whole sign-off run passed, at ``1d40825``) in the release clone, and read back by
``make views-check``: 27 passed, 0 failed. Each corner's timing model was written in a session of its own, with
that corner's Liberty alone loaded. The models put every port group inside its budget at every corner (setup, ns;
*block* is the block's share of the period):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Slow: block, slack
     - Typical
     - Fast
   * - host in (``ho_ready``)
     - 3.4
     - 3.351, +1.499
     - 2.091, +2.759
     - 1.337, +3.513
   * - host out (``ho_data[34]``)
     - 3.4
     - 2.437, +2.413
     - 1.434, +3.416
     - 0.867, +3.983
   * - target in (``to_ready``)
     - 4.3
     - 2.566, +1.384
     - 1.639, +2.311
     - 1.097, +2.853
   * - target out (``to_data[6]``)
     - 4.3
     - 2.737, +1.213
     - 1.641, +2.309
     - 1.010, +2.940
   * - ring in (``ring_in_data[7]``)
     - 16
     - 3.516, +20.224
     - 2.106, +21.634
     - 1.336, +22.404
   * - ring out (``ring_out_data[3]``)
     - 16
     - 3.056, +20.684
     - 1.780, +21.960
     - 1.061, +22.679

The GDS equals the ECO build's ``final.gds``, the LEF reads, every supply pin of the power netlist is on VDD or VSS,
Yosys links the plain netlist (59,504 cells), and each SPEF and SDC reads with the netlist in both modes. The
damaged-view cases were not run again on these views.

Sixth pass
----------

The views of the release build were built by ``make views VIEW_BUILD=build/flow`` from the sixth pass's final
database (``make final`` at ``0f2f9b3``, the database that its whole sign-off run read) with the view scripts at
``5d17d4e``, and read back by ``make views-check``. Every view was read, and the timing models put every port group
inside its budget at every corner (setup, ns; *block* is the block's share of the period):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Slow: block, slack
     - Typical
     - Fast
   * - host in (``ho_ready``)
     - 3.4
     - 3.771, +1.079
     - 2.326, +2.524
     - 1.506, +3.344
   * - host out (``ho_data[34]``)
     - 3.4
     - 2.348, +2.502
     - 1.383, +3.467
     - 0.813, +4.037
   * - target in (``to_ready``)
     - 4.3
     - 3.121, +0.829
     - 1.939, +2.011
     - 1.264, +2.686
   * - target out (``to_data[0]``, fast ``to_data[17]``)
     - 4.3
     - 2.620, +1.330
     - 1.531, +2.419
     - 0.914, +3.036
   * - ring in (``ring_in_data[7]``)
     - 16
     - 3.599, +20.141
     - 2.133, +21.607
     - 1.323, +22.417
   * - ring out (``ring_out_data[5]``)
     - 16
     - 3.225, +20.515
     - 1.883, +21.857
     - 1.126, +22.614

The GDS equals ``final.gds``, the abstract places in a host with every pin as placed, the netlist with supplies has
every supply pin on VDD or VSS, Yosys links the plain netlist (59,328 cells), and each SPEF and SDC reads with the
netlist in both modes. The two damaged-view cases fail the read-back as below.

Fifth pass
----------

The views for the chip owner were built from the fifth pass's final database and GDS (``build/be/pass5``,
``final.odb`` and ``final.gds``) with the scripts of commit ``a66ce40``, and read back with the project's own
read-back. The fifth pass is not signed off (setup is -1.310 ns at the slow corner, see :doc:`fifth_pass`), so
these views describe that layout and are not a release.

Building the views
~~~~~~~~~~~~~~~~~~

You build the views of a build with ``make views`` and read them back with ``make views-check``. ``VIEWS`` names
the folder (``build/views`` unless you give another). To read an existing build without letting make remake its
stages, name the database and GDS as old files::

    make BUILD=build/be/pass5 VIEWS=/var/cache/marquee/views_dev -o build/be/pass5/final.gds \
        -o build/be/pass5/final.odb THREADS=4 views views-check

``flow/views_layout.tcl`` writes the abstract, the netlists and the SPEF in one session. ``flow/views.tcl`` then
writes each corner's timing model in a session of its own, with only that corner's Liberty loaded, and
``flow/views_sdc.tcl`` writes each mode's constraints. The whole build took 5.5 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``marquee_ios.gds``
     - copy of ``final.gds``, the filled layout that sign-off read
   * - ``marquee_ios.lef``
     - abstract: outline, 1,080 signal pins and 5 VDD and 5 VSS taps as placed, obstructions
   * - ``marquee_ios_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models with clocks, clock tree paths, setup, hold and clock-to-output arcs and pin capacitances
   * - ``marquee_ios.v``, ``marquee_ios_power.v``
     - netlist of the final database without and with supply pins, fill cells left out
   * - ``marquee_ios_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``marquee_ios_func.sdc``, ``marquee_ios_shift.sdc``
     - each mode's constraints, written flat by ``write_sdc`` after reading the mode's SDC

Parasitics
~~~~~~~~~~

The views extract exactly as sign-off does: the kit's ``IHP_rcx_patterns.rules`` with the technology LEF's cut
resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm), and one extraction for all corners.
Sign-off does scale that extraction, though, through the SPEF's ``*C_UNIT`` line: 1.12 pF at the slow corner,
1 at typical and 0.88 at fast, with resistance unscaled. The views do the same, in place of the earlier
``adjust_rc`` factors (1.11, 1.0 and 0.89 on resistance and capacitance alike). Apart from the date line, each
corner's SPEF is byte for byte equal to the one in sign-off's run of the same database
(``build/signoff/pass5/parasitics``).

``set_cut_resistance_from_lef`` gives resistances to ``set_layer_rc`` in the units of the loaded Liberty. Without
a library it set Cont to 0.022 ohm, so the session reads the slow library first and stops if any cut differs
from the values above.

Abstract
~~~~~~~~

The pins are those of the database, box for box: the host links on the west edge in Metal3, the target links on
the east edge in Metal3, and every other signal on the south edge in Metal2. The supply pins are the five
TopMetal2 taps of each rail on its north strap, 20 um wide.

``write_abstract_lef -bloat_occupied_layers`` covers each layer with one rectangle that also covers the pins. The
abstract instead covers Metal1 to Metal5 over the die, and TopMetal1 and TopMetal2 over the extent of the grid,
with a hole around each pin: one routing pitch around a signal pin, and one spacing around a tap, so that the
VDD strap next to a VSS tap stays covered. TopMetal2 is left free north of the VDD strap, so the VDD taps can be
reached from the north edge. Read back the same way, the stock bloated abstract fails with
``FAIL lef: Metal3 obstructions cover 1032 pins``.

Read-back
~~~~~~~~~

``scripts/views_check.py`` reads every view with a tool other than the one that wrote it, writes
``check/report.txt`` in the views folder and fails on any missing view, read error or budget miss. On these
views it took 2.5 minutes and passed 27 of 27 checks:

- The GDS is equal to ``final.gds``.
- The abstract is read in OpenROAD with the technology LEF and placed as the one instance of a 2,175 x 2,834 um
  host. All 1,090 pins match the database, each on its edge and layer. The obstructions cover 99.98% or more of
  each layer's area, and no obstruction touches a pin.
- Yosys links ``marquee_ios.v`` against the kit's libraries (59,815 cells). OpenROAD links
  ``marquee_ios_power.v`` against the kit's LEF, and every supply pin is on VDD or VSS.
- OpenSTA reads each corner's SPEF onto the netlist without a warning. The 291 drivers left without parasitics
  are unread input ports and unused SRAM outputs, which have no wire.
- OpenSTA reads each SDC with the netlist without a name that matches nothing.

Each model is instantiated as the one cell of a host netlist, with the specification's I/O delays on a virtual
clock for the outside registers. The budgets count from the mean clock arrival at the block's registers, which
the model gives only as its shortest and longest clock tree path. The read-back takes their midpoint (2.707 ns
for ``clk`` at the slow corner, 1.774 typical, 1.253 fast) as the outside registers' latency. The block's share is
the time that the block takes of the period after the budget and the 0.26 ns uncertainty. The models carry no
OCV, because ``write_timing_model`` drops the derates.

.. list-table:: Worst port against its budget, setup, ns
   :header-rows: 1

   * - Ports
     - Budget
     - Slow: share, slack
     - Typical: share, slack
     - Fast: share, slack
   * - host inputs (``ho_ready``)
     - 3.4
     - 3.941, +0.909
     - 2.470, +2.380
     - 1.606, +3.244
   * - host outputs (``ho_data[16]``)
     - 3.4
     - 3.151, +1.699
     - 1.843, +3.007
     - 1.089, +3.761
   * - target inputs (``to_ready``)
     - 4.3
     - 3.169, +0.781
     - 1.943, +2.007
     - 1.253, +2.697
   * - target outputs (``to_data[11]``)
     - 4.3
     - 2.866, +1.084
     - 1.718, +2.232
     - 1.052, +2.898
   * - ring inputs
     - 16
     - 2.716, +21.024
     - 1.638, +22.102
     - 1.045, +22.695
   * - ring outputs
     - 16
     - 1.438, +22.302
     - 0.808, +22.932
     - 0.465, +23.275

Note that the chip must clock the block's ``clk`` pin ahead of its own registers by about the block's insertion
delay. Timed with the chip's registers at the pin instead, the outputs miss at the slow corner (host -1.008 ns,
target -1.623 ns), while the inputs gain the same amount.

Timed flat with the views, the functional mode gives a worst setup slack of -1.396 ns at the slow corner
(+1.539 typical, +2.409 fast) and a worst hold of +0.034 ns at fast. Sign-off gives -1.310 ns on the same
parasitics. The difference is the standard cell Liberty: the flow and the views read the kit's revision 0.1.4,
sign-off reads the platform's revision 0.1.3, and with that file the views give -1.310 ns as well. The view
scripts and the flow's repair stages have read the platform's Liberty since, so the port times in the table above
come from the kit's revision and are rebuilt with the final database.

Bad inputs
~~~~~~~~~~

``make views-check-cases`` links the views into a folder of their own, damages one with a case from
``tests/cases``, and expects the read-back to fail at the line that the case names. Both cases failed as
expected:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Read-back
   * - ``views_lef_pin_removed``
     - the ``hi_valid`` pin taken out of the abstract
     - ``FAIL lef: pin hi_valid is missing``
   * - ``views_lib_truncated``
     - the slow model cut off halfway
     - ``FAIL model slow: marquee_ios_slow.lib cannot be read``

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Hold budgets (0 ns minimum delays) were not timed on the models, which hold only the latest clock-to-output.
- The mean clock arrival is taken from the model's clock tree paths, not measured at the registers.
- No router ran pin access on the abstract, and the abstract carries no antenna figures for its pins.
- The VSS taps lie south of the VDD north strap, on the same layer, so a chip wire from the north edge reaches
  only the VDD taps. The abstract shows this as it is.
- The GDS was compared with ``final.gds`` only, with no DRC or LVS of its own.
