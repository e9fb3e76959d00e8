Placement at full size
======================

Runs: ``make place`` and ``make timing STAGE=... MODE=func_a``, 8 threads,
seed 1117, on the designed floorplan (core 2,500.8 x 1,667.0 um for the final
run).

place-1: the first full-size placement
--------------------------------------

On the first full RTL, after repair and detailed placement::

    SLACK func_a slow setup -4.049 ns
    tns max -1210.348
      -4.049  core_clk   u_readout.gain[1] -> u_readout.product_0[46]
      -3.748  core_clk   u_readout.tag_valid[4] -> u_readout.skid_data[94]
      -1.790  core_clk   u_apb_regs.track[3] -> u_carrier_tracker_a.nco_phase[31]

The readout's 32x16 gain multiply and its final adder sat in one stage, and
its skid-buffer select fanned out over 128 data bits through chains of small
buffers. The configuration paths from ``pclk`` registers, bounded by one ``core_clk``
period, passed through long chains of small buffers. Timing-driven global
placement was off.

place-2: placement with the timing-driven placer
------------------------------------------------

With timing-driven placement on, global placement of ``0058f49`` left 94 failing endpoints, worst
-1.12 ns::

    u_fft_engine         u_butterfly.partial_carry -> u_butterfly.product_im
    u_carrier_tracker_a  end_count -> fifo_phase
    u_readout            gain -> product_0
    u_averager           right_1 -> product_1

Each was a multiplier tree followed by its carry-propagate adder, or a shift in
front of a 32-bit add, in one stage. The adders were split over two stages with
a registered carry, bit-exact (``01e9626``); only the readout gained one cycle.

place-3: the result
-------------------

::

    after global placement       SLACK func_a slow setup 0.212 ns, tns 0
    after detailed placement     SLACK func_a slow setup 0.061 ns, tns 0
       0.061  core_clk   u_record_a.u_macro/B_DOUT[15] -> u_record_a.b_rdata[15]
       0.392  core_clk   u_record_a.u_macro/B_DOUT[31] -> u_record_a.b_rdata[31]
       0.560  core_clk   m_axis_tready -> u_readout.next_beat[10]
       1.216  core_clk   u_apb_regs.gate[7] -> u_pulse_gate_b.product_on[14]

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-3
   * - WNS, func_a slow (ns)
     - -4.049
     - +0.061
   * - TNS (ns)
     - -1,210
     - 0
   * - utilization after placement
     - 48%
     - 47.8%
   * - scan chains
     - 8 of 818 or 819
     - 8 of 835 or 836

The worst path is now the record SRAM read, with 0.06 to 0.2 ns of slack
against 1.4 ns in the specification's estimate: the macros' clock-to-DOUT at
the slow corner with the 5% late derate leaves less than estimated, and the
DOUT flops lie up to 100 um from the pins. Scheduling the SRAM clocks early, as
the plan allows, is the intended fix once the tree is built. The floorplan
check (``make check-floorplan``) passed on this database; it was seen to fail
with ``MAX_ROUTING_LAYER=TopMetal1`` and with ``u_gain`` turned to R0 in a
doctored copy.

Not run: clock tree, routing, hold, congestion.
