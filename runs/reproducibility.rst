Reproducibility at any checkout path
====================================

Earlier records said that two clean checkouts at different paths gave
different databases. We looked for the cause before changing anything.

Synthesis netlists of four clean clones of the frozen RTL at
``/var/cache/cowlitz_final``, ``/var/cache/cowlitz_ci/main``,
``/var/cache/cowlitz_ci2/main`` and ``/var/cache/cowlitz_ci3/main`` differed
only in their ``src`` attributes, which carry each checkout's path. With the
attributes stripped (``grep -v '(\* src'`` and ``sed 's/(\* src = "[^"]*" \*)//'``)
all four gave the same netlist (MD5 ``3da2e899``), and their ``1_synth.odb``,
``2_floorplan.odb`` and ``3_place.odb`` were identical. Two further clones at
``/tmp/pa/main`` and ``/var/tmp/repro_path_b/deeper/cowlitz``, whose paths
differ in depth and in the first letter, also gave the same stripped netlist
and the same ``1_synth.odb``. So the source locations did not reach any cell
or wire name or the ordering of the netlist here. Read-only inspection of the
canonical RTLIL found the checkout path only inside ``src`` attributes (5,681
of them), never in a name. The earlier difference was seen between route-3's
working checkout and the signoff-1 clone, and route-3's synthesis netlist was
not kept, so its cause could not be checked again.

The netlist files still differed, so synthesis now sets the flow's
``SYNTH_REPEATABLE_BUILD``, which removes the ``src`` attributes from the
canonical RTLIL after reading. The only ``src`` left in ``1_2_yosys.v`` point
into Yosys's own ``techmap.v`` under the installation, which is the same for
every checkout. The netlist without its attributes is unchanged by this
setting (MD5 ``3da2e899`` before and after on the frozen RTL).

repro-1: two clean clones at two paths
--------------------------------------

Commit ``4b724d8`` (the fixed RTL and the setting above), cloned to
``/var/cache/repro_a/main`` and ``/tmp/repro/b/deeper/cowlitz-pna`` and built
one after the other with 8 threads (``NUM_CORES`` in the flow configuration)::

    git clone -q REPOSITORY PATH && cd PATH && make place
    cd build/flow/results/ihp-sg13g2/cowlitz_pna/base && sha256sum 1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb

Both printed the same four hashes::

    71015acdac897784d4eee8ccd2fe782158a6ea2db6aa70d44ff49095c00aa17f  1_2_yosys.v
    3932948f2ad0b90d8c1215b47f0c78d5a9f0beaab0808883bbc8bf12759c0372  1_synth.odb
    fb00c0cc8f1f2d01da31e19abce917f04491c44e7484d7d27f3f69ca467424e5  2_floorplan.odb
    97effc251a6b1346bcd11f226065e6971eccb867cf7c274b7b1123790593b1fd  3_place.odb

The development clone of run dev-1 at ``/var/cache/cowlitz_dev/main``, a
third path with the same flow inputs, gave the same four hashes. Each build
took about 7 minutes to placement. Stages after placement were not compared
in this run.

The continuous-integration check of ``b747cad`` in a clean clone at
``/var/cache/cowlitz_ci4/main`` (``.ci/run`` with an empty environment but
``PATH`` and a new ``HOME``) passed, and its ``1_2_yosys.v`` and
``3_place.odb`` had the same hashes again (``71015acd``, ``97effc25``).
