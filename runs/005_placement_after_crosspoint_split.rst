Placement after splitting the crosspoint's grant
================================================

Run 003 left the grant path over budget: a crosspoint's admit flag, the
input arbiter's class and output choice, and the other crosspoint's pop,
link and counter updates in one odd cycle. The crosspoint (commit fd529c5)
now registers the grant and applies it in the following write cycle, with
the admit flags counting the pending grant, so the next grant still sees
every earlier grant and release. The scheduler's read is registered in the
same way and releases its cell in the next odd cycle, and each list link
carries the flags of the cell it points to, so the head flags of every
class are in registers.

The ports are cycle-identical to the previous RTL: a testbench that runs
both side by side found no difference at any output on the 12 runs and on
21 more seeds. The 12 runs, coverage (100% of lines and branches) and the
RTL assertions pass.

``make place`` (6 threads) in a build folder of its own gave::

    wns max -8.10
    tns max -33.21
    worst slack min 12.42
    failing endpoints by unit
      gen_input[*].u_ingress                        5 endpoints, worst     -8.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 003
     - This run
   * - WNS, TNS (ps)
     - -70, -37,926
     - -8.1, -33
   * - Failing endpoints
     - 1,114
     - 5, all in ingress 0
   * - Cells at synthesis, area
     - 97,619, 25,782 um2
     - 99,699, 26,141 um2
   * - Standard cells after repair
     - 101,840
     - 102,171
   * - Design area, utilization
     - 28,551 um2, 57%
     - 28,745 um2, 57%
   * - SLVT share
     - 16.0%
     - 12.7%
   * - Scan flops
     - 23,345
     - 23,929

Each crosspoint grows by 73 flops. The five failing endpoints are the
write-select registers of ingress 0, reached from a crosspoint's admit flag
through the grant; that path has about 50 ps of placement noise either way
(an earlier text of the same logic placed at +44.8 ps).

Not run on this RTL: the clock tree and routing. The routed design and the
sign-off run of run 006 are of the previous RTL.
