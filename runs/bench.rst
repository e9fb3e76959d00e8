First runs of the top-level bench
=================================

Run: ``signoff run signoff/cowlitz_pna.toml --only design,bench`` with the 12
runs of ``design.json``, first on the RTL of ``2c7d492``.

Nine runs passed. Three failed, and each failure was traced to the design:

- ``+test=resets``: an APB access whose setup phase fell in the two ``pclk``
  cycles of the ``presetn`` release was still waiting after 41 wait states.
  The access sequencer only started on a setup phase. It now also takes an
  access phase that has no answer yet.
- ``+test=reset_sweep``: a window read cut by ``rst_n`` two or three ``pclk``
  cycles after the core answered returned 0 without PSLVERR, because the core
  reset cleared the read data after the done toggle had left. The read data
  register is no longer reset.
- ``+test=apb_collide``: DROPPED never counted, because nothing drove it. A
  counter on the engine's drop strobe was added.

After the fixes (``bd30bf4``) the tool printed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    figures: bench_record_cycles=11897

The throughput figure runs from the capture of the sample that closes slot
1,023 to the first APB read that shows RECORDS incremented, so it is an upper
bound of the strobe-to-last-write figure (it adds the tracker latency and the
status snapshot delay). Not run: gate-level simulation.
