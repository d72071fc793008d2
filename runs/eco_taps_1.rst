ECO top: input pins of the added cells
======================================

The ECO stage adds 286 cells to the routed top (265 of the plan and 21 side buffers) and
moves 17 of their inputs onto the nearest buffered copy of their net (run record
eco_top_3). ``make report-eco-taps`` (``flow/eco_taps.mk``, commit a59294f) lists every
input pin of those cells with its tap, the distance to the driver of the net it reads and
the worst slack of the paths through it. It was run on release 1.1's ECO top, the layouts
of run release_1_1b at commit a709f92.

How the report is made
----------------------

The added cells are the plan's own (``build/atu_top_eco/plan.tcl``, run with its commands
bound to a recorder) and the side buffers named in the stage's log
(``build/atu_top_eco/eco.log``). Their number must match the log's counts (265 added, 286
in all), and every tap line of the log must name an input of a listed cell that still reads
the copy the stage chose. The distance is the Manhattan distance in um from the pin to the
output pin of its net's driver, which for a tapped pin is the copy's buffer.

Each corner is timed in a session of the layout tool of its own (``scripts/eco_taps.tcl``,
4 threads) on the final database ``6_final.odb``, with the kit's Liberty of the corner, the
ECO slice's timing views (slow at SS, fast at FF), ``constraints/atu_top_func.sdc`` and
sign-off's extracted parasitics of the ECO top (``SS.spef`` and ``FF.spef`` of its sign-off
folder). A pin's slack is that of the worst path through it, setup at SS and hold at FF in
mode ``func``. ``scripts/eco_taps.py`` joins the two corners into
``build/eco_taps/eco_taps.tsv`` and ``build/eco_taps/summary.txt``. The target fails on a
missing input, a cell or pin of the list that the database lacks, a tap that no longer
reads its copy and a negative slack. Both corners took 6 s.

Results
-------

.. code-block:: text

   SS parasitics: sign-off extraction (build/signoff/atu_top_eco/parasitics/SS.spef)
   FF parasitics: sign-off extraction (build/signoff/atu_top_eco/parasitics/FF.spef)
   286 added cells, 755 input pins, 17 tapped onto a buffered copy
   worst setup at SS: +56.7 ps at eco_2/B (endpoint u_arbiter.fresh_same[1]$_SDFF_PP0_/D)
     no timed path through 37 pins: SE 37
   worst hold at FF: +6.7 ps at u_req_port.last_age[0]$_DFFE_PP_/D (endpoint u_req_port.last_age[0]$_DFFE_PP_/D)
     no timed path through 37 pins: SE 37
   ECO TAPS PASS

The ten worst pins on setup all lie on two paths, one into the new flop
``u_arbiter.fresh_same[1]`` and one into the request crossbar's ``sreq_data[225]``. None
of them is tapped.

.. list-table:: Ten worst pins on setup at SS (ps, um)
   :header-rows: 1

   * - pin
     - distance
     - setup
     - hold
   * - ``eco_2/B``
     - 0.3
     - +56.7
     - +21.2
   * - ``eco_44/A``
     - 1.7
     - +56.7
     - +15.9
   * - ``eco_70/C``
     - 4.1
     - +56.7
     - +32.6
   * - ``eco_74/A``
     - 4.2
     - +56.7
     - +24.4
   * - ``eco_76/B``
     - 10.4
     - +56.7
     - +17.7
   * - ``eco_88/B``
     - 15.2
     - +56.7
     - +21.8
   * - ``u_arbiter.fresh_same[1]$_SDFF_PP0_/D``
     - 6.4
     - +56.7
     - +21.8
   * - ``eco_459/A``
     - 16.5
     - +56.8
     - +80.5
   * - ``eco_463/C``
     - 17.6
     - +56.8
     - +120.4
   * - ``eco_489/A2``
     - 33.1
     - +56.8
     - +160.2

The ten worst pins on hold are the counters of ``u_req_port.last_age``, whose paths run
from the ``req_age`` ports through the new XNOR and AND gates back into the counter's flop.

.. list-table:: Ten worst pins on hold at FF (ps, um)
   :header-rows: 1

   * - pin
     - distance
     - setup
     - hold
   * - ``eco_30/A``
     - 5.5
     - +85.3
     - +6.7
   * - ``eco_32/B``
     - 2.7
     - +115.7
     - +6.7
   * - ``eco_33/B``
     - 0.3
     - +115.7
     - +6.7
   * - ``u_req_port.last_age[0]$_DFFE_PP_/D``
     - 1.4
     - +115.7
     - +6.7
   * - ``eco_4/A``
     - 2.5
     - +104.6
     - +9.3
   * - ``eco_51/A``
     - 2.7
     - +60.1
     - +9.3
   * - ``eco_53/B``
     - 1.8
     - +89.0
     - +9.3
   * - ``eco_54/B``
     - 0.9
     - +89.0
     - +9.3
   * - ``u_req_port.last_age[3]$_DFFE_PP_/D``
     - 1.0
     - +89.0
     - +9.3
   * - ``eco_65/A``
     - 2.6
     - +64.4
     - +11.4

The 17 tapped pins are far from critical. Their worst setup slack is +78.6 ps
(``eco_6/B``) and their worst hold slack +80.9 ps (``eco_22/A``). Most copies' buffers
stand 0.5 to 13.6 um from the pin, but ``eco_14/A``, ``eco_18/A`` and ``eco_275/B`` read
copies 36.6, 39.1 and 39.9 um away in the final layout. The stage chose each copy by its
distance from the cell's first place, before the cell was placed again. These three pins
keep +698.3, +714.6 and +122.0 ps of setup slack.

``make report-eco-taps-fails`` failed on both of its bad inputs. A copy of the log whose
first tap names pin ``Z`` of ``eco_6`` gave
``eco taps SS: tap eco_6/Z of the log is on no input of an added cell``, and a setup
uncertainty of 300 ps gave ``setup at SS: 365 pins with negative slack`` and
``ECO TAPS FAIL``. A run with the ECO folder pointed at a folder that does not exist
stopped at ``eco taps: build/no_such_eco/eco.log is missing``.

Notes and what was not checked
------------------------------

* The 37 scan enable pins of the new flops have no timed path in ``func``, where
  ``scan_en`` is held low. The report lists them with slack ``none`` and does not fail on
  them.
* The session's figures are not sign-off's. In the same sessions the whole top's worst
  slack is +26.0 ps setup at SS and +1.1 ps hold at FF, while sign-off gave +37.2 and
  +11.4 ps in run release_1_1b. With the layout flow's ``6_final.spef`` in place of
  sign-off's extraction, the new pins' worst setup is +44.9 ps and their worst hold
  +15.8 ps. The worst hold path into ``last_age[0]`` starts at the input port
  ``req_age[6]``, whose delay is referred to the mean clock arrival of the constraints.
  The difference from sign-off was not traced.
* The OpenROAD build on the machine (26Q2) does not read the final database (schema
  revision 0.139 against its 0.129), so both sessions run in the layout tool, as the
  project's other timing checks do.
* The report is not part of ``make own-checks-eco`` or ``make signoff``.
