Reproducibility at any checkout path
====================================

Earlier records said that two clean checkouts at different paths gave
different databases. The cause was looked for before anything was changed.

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

repro-2: the release runs, to the final database
------------------------------------------------

The two clean runs of ``c0b091f`` (runs/release.rst) were built side by side
with 8 threads at ``/var/cache/cowlitz_release/main`` (release-1) and
``/var/cache/cowlitz_clean/main`` (clean-1), each from an empty build folder.
Their hashes were equal at every stage, as read after the flow had ended in
both; the machine was then shut down during signoff's runs, so neither run
gave a verdict::

    71015acdac897784d4eee8ccd2fe782158a6ea2db6aa70d44ff49095c00aa17f  1_2_yosys.v
    3932948f2ad0b90d8c1215b47f0c78d5a9f0beaab0808883bbc8bf12759c0372  1_synth.odb
    fb00c0cc8f1f2d01da31e19abce917f04491c44e7484d7d27f3f69ca467424e5  2_floorplan.odb
    97effc251a6b1346bcd11f226065e6971eccb867cf7c274b7b1123790593b1fd  3_place.odb
    db0fd4bb5dd651c3b830c667e80332ae0f163c0f84394d814bec16380f50cb8f  4_cts.odb
    7b1c2d9b60c013bb4c44a6c9523678a5cc3b94161060b1c141eef758ba1b65d7  5_1_grt.odb
    fa255aebaec7b1d7962c9e5877194d3b4c3fed783a703b7c3d86ad3e5b6bc0d6  5_3_fillcell.odb
    b21b824a2272d0b308de1bfa19b84caadb4edabdb60a7a333e2bfe69cc3f55b0  6_final.odb
    1635111e0b14fb042a463a75775e5f4530b7d7bb15b0141fc17da985c6f96398  6_final.v

The final database equals the repaired one (``5_route.odb``), since the
finishing stage inserts no fill and renames no net in this design.

The synthesis and placement hashes are those of repro-1, and the routed
database before the repair (``5_3_fillcell.odb``) is the one that dev-1
built at a third path. Run dev-5, which took that routed database and ran the
repair and every later stage at a fourth path with the same flow inputs,
gave the same ``6_final.odb`` and ``6_final.v``.

The GDS files differ in their bytes from the 22nd on, where the stream
records its creation date. KLayout's ``strmcmp`` found no difference between
the layouts of release-1 and clean-1 (exit status 0, 6 s). The same command
on clean-1's GDS against dev-4's, whose repair differed, reported differing
instances and ended with status 1.

repro-3: the release runs of 1.0, on another machine
----------------------------------------------------

release-2 and clean-2, the clean runs of ``457862c`` (runs/release.rst), were
built side by side with 8 threads at ``/var/cache/cowlitz_release/main`` and
``/var/cache/cowlitz_clean/main`` on another machine than repro-2's, each
from an empty build folder (``sha256sum`` of each result after the flow)::

    71015acdac897784d4eee8ccd2fe782158a6ea2db6aa70d44ff49095c00aa17f  1_2_yosys.v       both
    3932948f2ad0b90d8c1215b47f0c78d5a9f0beaab0808883bbc8bf12759c0372  1_synth.odb       both
    fb00c0cc8f1f2d01da31e19abce917f04491c44e7484d7d27f3f69ca467424e5  2_floorplan.odb   both
    97effc251a6b1346bcd11f226065e6971eccb867cf7c274b7b1123790593b1fd  3_place.odb       both
    db0fd4bb5dd651c3b830c667e80332ae0f163c0f84394d814bec16380f50cb8f  4_cts.odb         both
    7b1c2d9b60c013bb4c44a6c9523678a5cc3b94161060b1c141eef758ba1b65d7  5_1_grt.odb       release-2
    16e34506113b88d4305a209ae5465438be09655ccf2a1db52fa51c0b5f3e8e6e  5_1_grt.odb       clean-2
    54a8d14361f721b69e780574ae50850a3b46fae5ad45aa4282234fce891476ff  5_2_route.odb     both
    fa255aebaec7b1d7962c9e5877194d3b4c3fed783a703b7c3d86ad3e5b6bc0d6  5_3_fillcell.odb  both
    b21b824a2272d0b308de1bfa19b84caadb4edabdb60a7a333e2bfe69cc3f55b0  6_final.odb       both
    1635111e0b14fb042a463a75775e5f4530b7d7bb15b0141fc17da985c6f96398  6_final.v         both

Each hash that repro-2 lists is the same here, except clean-2's
``5_1_grt.odb``, so the flow gave the same final database at four paths on
two machines. clean-2's ``5_1_grt.odb`` has the same size as release-2's and differs in
1,023 bytes, in three places of the file (near 14, 35 and 40 MB, ``cmp -l``), while the two
global-route logs are the same line for line apart from paths, run times and
the log's closing hash. The difference did not reach the next database:
``5_2_route.odb`` and every later result are equal. Which stored data
differ was not found; the global-route stage is therefore not reproducible
byte for byte, while the synthesis netlist, the placed database and the
routed and final databases were in these runs.
