HLE documents
=============

The HLE is a cuckoo hash-lookup engine of the search coprocessor, built flat in
ASAP7 at 1066 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_1.1
   release_1.0

- HLE specification: the design, its pipeline and lock-table protocol,
  memories, hash, clocks, resets, modes, floorplan, and the derived sizes and
  margins.
- HLE interface: ports, requests and responses, ordering, registers, mode
  change and resets, as seen from outside the block.
- HLE integration notes: what the chip team needs to place, connect and time
  the block.
- Design review: the findings of the plan reviews, their fixes and the tests
  that cover them.
- HLE release 1.1 (layout F10) and release 1.0 (layout F5): what each release
  holds, its figures and its open rows.

The reference model (model/hle_ref.py) is the executable form of the table's
behaviour at the link and of the hash.
