First placements
================

Two placements of the full slice were run with ``make place`` (OpenROAD at 6
threads, timing-driven and routability-driven global placement, repair,
detailed placement, scan stitching by location), timed at the slow corner
with ideal clocks, 5% derates and 28 ps of setup uncertainty.

The first, on the RTL as written, missed setup by 540 ps. All 2,040
failing endpoints lay in the ingress units. The worst path ran from a
priority's count of pooled cells through the sum over eight priorities of
the shared credits in use, the shared-credit and terminator choice and the
next-state logic, into the ``STATUS`` register, in about 55 gate levels::

    Startpoint: gen_input[3].u_ingress.gen_prio[0].pooled[0]_reg
    Endpoint: u_regs.status[7]_reg
    wns max -347.92      (synthesis, no wires)
    wns max -540.12      (placed)

Each priority's outstanding count and the shared usage became registers
updated from the same events, which leaves the credits at the ports
unchanged cycle for cycle. Synthesis slack without wires went to +148 ps.

The second placement, on that RTL, missed by 193 ps. The worst paths now
run from the phase register through the input arbiter's grant and the slot
select, which fans out to the 256 bits of twelve slots, into the write-data
register::

    Startpoint: odd_reg
    Endpoint: gen_input[0].u_ingress.write_data[226]_reg
    wns max -192.97
    tns max -172204.03

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - First
     - Second
   * - WNS, TNS (ps)
     - -540, -1,311,148
     - -193, -172,204
   * - Standard cells after repair
     - 114,130
     - 106,772
   * - Design area (um2) and utilization
     - 29,244, 58%
     - 29,161, 58%
   * - SLVT share
     - 16.2%
     - 15.8%
   * - Global route overflow
     - not run
     - 0
   * - Worst slack, egress / macro write / macro read (ps)
     - +141 / +491 / +502
     - +184 / +396 / +462

Utilization by region in the second run: centre column 54%, west spine 60%,
east spine 52%, west north strip 50%, east north strip 27%, west south strip
57%, east south strip 34%, whole core 47% (cells, taps and macros over the
core). The east half is the emptier because both egress units and the
register file sit south and west of it. The scan chains came out as eight of
2,993 flops on ``clk`` and one of 37 on ``cfg_clk``.

Not run: the clock tree, so the macros' early clock and the port registers'
arrivals are not yet judged, and no hold analysis.
