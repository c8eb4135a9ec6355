Placement after moving the write multiplexer
============================================

After the second placement, the grant registered a one-hot slot select in
eight copies instead of 256 bits of write data, each input arbiter got its
own phase register, and the ingress took credits only for flits sent after
the pulse. ``make place`` on a clean clone of the repository (OpenROAD at 6
threads, the CI's run) gave::

    wns max -69.97
    tns max -37926.14
    worst slack min 12.49
    Startpoint: gen_input[0].gen_output[1].u_crosspoint.admit[5]_reg
    Endpoint: gen_input[0].gen_output[0].u_crosspoint.next_cell[53][4]_reg

A second run on the same inputs gave the same figures, so the flow repeats
at a fixed thread count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Second placement
     - This run
   * - WNS, TNS (ps)
     - -193, -172,204
     - -70, -37,926
   * - Failing endpoints
     - about 1,000, ingress
     - 1,114 (1,038 crosspoint, 74 ingress, 2 scheduler)
   * - Standard cells after repair
     - 106,772
     - 101,840
   * - Design area (um2), utilization
     - 29,161, 58%
     - 28,551, 57%
   * - SLVT share
     - 15.8%
     - 16.0%
   * - Global route overflow
     - 0
     - 0

The worst paths now run from a crosspoint's registered admit flag through
the input arbiter's grant to the grant's writes in the other crosspoint of
that input: the free cell taken, the class tail's next pointer and the
counters, 19 logic stages in one odd cycle. The grant fans out to both
crosspoints of its input, which sit in different clusters. The next RTL
step is to register the per-priority eligibility in the even cycle and to
let each crosspoint register its own write command from a registered
grant, or to give the grant to each cluster from its own copy.

Region utilization: centre column 54%, west spine 61%, east spine 52%,
north strips 48% and 19%, south strips 54% and 39%, core 46% (cells and
taps over the core, 58% with the macros). The placer pulled the ingress
pools west toward their pins and left the east north strip nearly empty;
no region guidance is applied yet.

Not run: clock tree, routing and the stages after them.
