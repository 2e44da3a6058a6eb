Release 1.0 build
=================

Release 1.0 is to be ``make signoff`` from an empty build folder at the release commit, then
``signoff run signoff/doris_ido.toml --release`` on that build, with CI green on the same
commit. (The command takes ``--release`` and ``--record`` only in separate runs; the record is
written by the sign-off run of ``make signoff``, which passes ``--record``.) This record follows that build, run r1, while it runs. The flow is the b0bc50c
flow that sign-off passed on run f3 (runs/route.rst, runs/closure.rst 'Outcome').

The build
---------

The build folder was empty at its start (a new folder under ``/var/cache``, which ``build``
links to, on 2026-12-26 at 03:40). It was started at commit 79a3fb4 with ``make -j 2 signoff``
and stopped in its detailed route when the machine's working time ended; it went on at 04:32
from a checkout of commit 3080ede in the same folder. Between the two commits only the README
and ``runs/closure.rst`` differ, so every stage's key, which digests the contents of the
stage's inputs (``scripts/stage_key.py``), is the same at both; ``make`` found every stage
through global route up to date and began again at detailed routing. No input of any stage
has changed since: the commits after 3080ede touch only the README and ``runs/``.

Stage times, in seconds, from the build's ``logs/times.txt`` (8 threads, detailed routing and
the ECO stages 14), beside the last time of the same stage in the times log of run f3's
signed-off build folder, where it was logged:

.. list-table::
   :header-rows: 1

   * - stage
     - r1
     - run f3's build folder
   * - synthesis, floorplan, scan, grid
     - 142, 16, 1, 17
     -
   * - global placement, chains, repair, detailed placement
     - 357, 2, 52, 27
     -
   * - clock tree and repair
     - 390
     -
   * - global route and repair
     - 704
     -
   * - detailed route
     - 6,438
     - 6,803
   * - fill, extraction
     - 19, 50
     - 16, 48
   * - first ECO (sizing, buffers, hold, reroute), extraction
     - 8,569, 48
     - 10,397, not logged
   * - threshold-voltage swap, extraction
     - 173, 54
     - 197, 50
   * - last sizing ECO, first round: sizing, reroute, extraction
     - 646, 1,315, 54
     - 782, 1,470, 54
   * - last sizing ECO, second round: sizing, reroute
     - 512, 814
     - 589, 926
   * - GDS, extraction of the final database
     - 13, 48
     - 13, 48

The flow's stages took 20,461 s (5 hours 41 minutes), 1,708 s of it before the stop. After
04:32 r1 shared the machine only with the low-priority sign-off run below, during its detailed
route; the other folder's times were not read for what shared the machine with them.

Every database that r1 wrote from detailed routing on is byte-identical to the one of the same
stage in run f3's signed-off build folder (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - database
     - sha256
   * - ``routed.odb``
     - ``bee9d44805dbd6c9``
   * - ``filled.odb``
     - ``7555495d0916db21``
   * - ``eco.odb``
     - ``69bb5ff53d87ab11``
   * - ``swapped.odb``
     - ``45bfff52081a57eb``
   * - ``sized.odb``
     - ``5d297fd6c0ad39ef``
   * - ``final_placed.odb``
     - ``8fd05e77fd6b6cdf``
   * - ``final.odb``
     - ``8797e7de08fb0592``, the database that sign-off passed in ``make signoff`` at b0bc50c

The GDS differs from run f3's (``801a904f4319d62a`` against ``ff362fb2044f8600``); the two
were not compared further. ``global_route.odb`` differs as well (``59011f41ec2ad318`` against
``ee1590c78808429d``), while r1's global-route report gives run f3's figures (+1.3 ps setup at
SS, hold +22.1 ps at SS and +10.0 ps at FF, no overflow) and the detailed route that reads it
wrote the same database; the difference was not looked into.

The release bars with the project's own pending rows
----------------------------------------------------

``signoff/pending`` holds three rows under project keys (rebuild time, the reroute's peak
memory, the margins). Whether ``--release``, where nothing may be open, accepts them had not
been tried. ``signoff run signoff/doris_ido.toml --release -j 2`` at commit 3080ede on run f3's
signed-off build folder (final database sha256 ``8797e7de08fb0592``), at low priority beside
r1's detailed route, took 4,212 s and ended::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS doris_ido: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the project's rows do not hold a release back; they stay as the record of what is open.

Where the build stands
----------------------

The sign-off run of ``make signoff`` (``signoff run ... --record``, 8 threads) began at 09:58 on
r1's final database and ended::

    PASS  rtl          6 of 6 items passed, 1526 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS doris_ido: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged. The rest of ``make signoff`` passed on
the same build::

    handoff check: 42 passed, 0 failed
    check_floorplan: floorplan and scan targets met
    final checks: pass
    scan_shift: PASS, 16 chains
    xcheck: 952 core and 118 APB edges checked, 24 writes, 0 errors
    make signoff: every step passed

The second part of the build, from detailed routing to this line, took 5 hours 57 minutes of
wall time (``/usr/bin/time``), with a peak resident set of 42.0 GB; the first part ran 28
minutes of stages before its stopped detailed route. Still to run for the release: ``signoff
run --release`` on this build and CI on the release commit.
