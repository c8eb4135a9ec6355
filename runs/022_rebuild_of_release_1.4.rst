Run 022: the rebuild of release 1.4, which failed
=================================================

A clean clone of commit b168790, whose flow and RTL are those of e986f6d
(release 1.4, run 021), ran ``make signoff`` once from 01:59 UTC as a new
user would: an empty build folder and HOME, nothing changed in the clone,
on a machine of the same kind with no swap file. Its sign-off step ended at
06:34 and failed one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.053669 ns (at most 0.04705), gen_input[2].u_ingress.flit_data[11]_reg/CLK at 0.3715, mean 0.3178; 9 of 878 port registers over
   SIGNOFF FAIL xpb_slice (not signed off): 27 passed; failed: clocks

``make signoff`` exited with make's error for the sign-off step about
4 hours 51 minutes after it started; the route took 133 minutes of it. The
project's own scripts after the sign-off step all passed (scan shift,
four-state simulation, targets with 56.16% utilization and SLVT 14.5%,
views, timing models). The run's database was not kept; its figures are
these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 022
     - Run 021
   * - Setup at SS (ps)
     - +23.15
     - +14.96
   * - Hold at FF (ps)
     - +3.09
     - +3.10
   * - Port skew at SS, TT, FF (ps)
     - 53.7, 40.9, 33.5
     - 40.2 (SS)
   * - Clock slew at TT (ps)
     - 43.6
     - 43.5
   * - Static drop VDD, VSS
     - 2.53%, 2.92%
     - 2.54%, 2.95%
   * - Routing, DRC, LVS
     - 0 violations, 0 shorts, 0 opens; clean; clean
     - the same
   * - Cells mirrored at placement (``DPL-0020``)
     - 39,722
     - 39,720
   * - Global-route repair rounds, setup (ps)
     - -262.47, +7.16, +13.43
     - -449.63, +7.94, +10.21
   * - Router markers by iteration
     - 72,762, 21,360, 19,115, 1,951, 304, 98, 63, 59, 59, 12, 8
     - 72,463, 21,154, 19,623, 1,956, 328, 154, 77, 46, 46, 10, 7
   * - Rail stacks taken out
     - 6 (6 markers against the grid; 2 ``Recheck`` markers on net19526)
     - 7
   * - Router peak (its own report); machine's least free memory
     - 44.1 GB; 3.6 GB (30 s samples)
     - 46.0 GB; 1.5 GB (swap file present, no page swapped)

Diagnosis
---------

The layout differed from run 021's from the placement on, by the
mirroring that the README lists under repeatability, and the port skew at
SS moved by 13.5 ps with it. Nothing in the flow held the arrival at the
port registers: the clock tree stage balances its clusters, and the port
registers land wherever the tree puts them. Run 023 reads the cause from
run 021's databases; run 024 is the rebuild with the fix.
