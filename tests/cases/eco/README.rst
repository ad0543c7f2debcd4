ECO stage case
==============

The ECO stage must repair real misses on a routed layout and must refuse a
round that leaves new ones. ``tight.sdc`` reads the flow constraints and adds
15 ps of setup uncertainty to clk_pll and 9 ps of hold uncertainty to every
clock, which leaves a few dozen setup and hold endpoints short on the signed-off
layout. ``run.sh`` copies ``5_route.odb`` and ``5_route.spef`` of a routed
build folder (``build/imc`` by default, or the folder you give) and runs the
stage twice with these constraints:

.. list-table::
   :header-rows: 1

   * - Round
     - Parasitics read before the round
     - Passes when
   * - tight
     - the route stage's own
     - the stage exits 0, has added or resized cells, leaves no miss at either corner and no router violation
   * - stale
     - the same file with its resistance and capacitance units halved
     - the stage exits with an error that names new setup misses

The case takes about 80 s with 4 threads (``THREADS=4 tests/cases/eco/run.sh``)
and writes into ``cases/eco`` under the build it reads, or ``ECO_CASE_DIR``. The rounds on the
layout of commit 71b46fb are in the run record ECO stage.
