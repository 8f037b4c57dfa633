Model top on the F10 views
==========================

``make views-check`` times the block through its Liberty models in a small
top and compares each clock's worst slack with the flat block's port paths.
On the F10 views (run S11) it passed, but read eclk 12 to 62 ps below the
flat block. We repeated it on a copy of S11's final database, with the views
written again by ``make views`` from unchanged writers, and got S11's table
exactly (24 comparisons, 0 failures). Then we put the worst paths of both
sides next to each other.

Full mode at SS, setup at ``mem2_cmd_wdata[80]`` (ps):

.. list-table::
   :header-rows: 1

   * - Item
     - Flat block
     - Model top, before
   * - launch latency, clock-to-output and path
     - 342.3 + 291.7
     - 635.8 (model arc with the top's 5% derate)
   * - reference register latency at capture
     - 337.2 (late)
     - 277.9 (early)
   * - uncertainty, external delay
     - 30, 375
     - 30, 375
   * - slack
     - 236.3
     - 175.1

Two faults were in the top, not in the models:

- One virtual clock, with the reference register's early latency as -min
  and the late one as -max, launched the inputs and captured the outputs.
  An output's setup check then took the early latency, while the block's
  own constraints (``set_output_delay -reference_pin``) read it against the
  late one. That was 59.3 ps of the 61.2 ps above. Outputs now have their
  own virtual clock at the late latency.
- The top drove its inputs from ideal sources, while the flat block is timed
  with the constraints' driving cell. Port by port, memory inputs read setup
  up to 14.9 ps above the flat block at SS (20.0 ps in econ), which the
  table by clock did not show. The top now gives each budgeted input the
  driving cell line of the view SDC.

.. list-table:: Model top minus flat ports (ps), full mode
   :header-rows: 1

   * - Clock and check
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - eclk setup
     - -60.9
     - -16.6
     - -38.0
     - -2.8
   * - eclk hold
     - -22.9
     - -21.7
     - -11.9
     - -11.2
   * - lclk setup
     - +7.3
     - +6.0
     - +3.3
     - +2.6
   * - lclk hold
     - -3.7
     - -0.6
     - -1.4
     - -0.1
   * - cclk setup
     - -48.4
     - -35.0
     - -25.5
     - -17.7

``make views`` read every view back with the new top, and ``make
views-check`` passed with 24 comparisons and no failure. Port by port after
the change, memory inputs read 8.6 to 17.0 ps below the flat block in setup
and 8.3 to 23.3 ps below in hold. Only link and control inputs read setup
above it (6.0 and 3.6 ps at SS), and ``csr_rdata`` and ``csr_ack`` read hold
up to 40 ps above it at SS, since the model keeps one clock-to-output time,
about 30 ps above the block's own. The rest of the eclk difference is the
OCV of the selector path that the flat block takes back between the
reference register and the capturing register (18.4 ps at SS), which a model
cannot hold.

The port-by-port figures first came from scripts outside the repository.
``make views-check`` now compares every budgeted port too, and fails where
the model top reads more than 10 ps above the flat block, except in output
hold, which it reports only, since the model keeps the late clock-to-output
time for hold as well. With the top of before the driving cell it failed
on 18 link and memory inputs (19,064 port slacks compared, worst +20.0 ps
at ``mem2_rdata[127]`` in econ at SS), where the table by clock had passed.
With the mended top it passes with no failure. The model writer was not
changed, so the models are those of run S11.
