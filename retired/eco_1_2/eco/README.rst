Release 1.2 change
==================

In release 1.2 each link's ``truncated`` counter stops at 0xFFFF instead of
wrapping, and ``ID`` reads 0x48435302 (Himlung-HCS interface, section
Release 1.2). The change is made in the layout as a metal-only ECO through
the spare cells, so the RTL and testbench of release 1.1 stay as they are
and the change is kept here as patches on them.

.. list-table::
   :header-rows: 1

   * - Patch
     - What it changes
   * - ``rtl.patch``
     - ``rtl/csr.sv``: the increment of a ``truncated`` counter is held
       while the counter reads 0xFFFF, and ``CHIP_ID`` is 0x48435302
   * - ``bench.patch``
     - the reference model stops the ``truncated`` counts at 0xFFFF, the
       bench and the four-state test expect the new ``ID``, and the tests ``clears`` and
       ``saturation`` are chained after ``registers`` and ``stalls`` in the
       run list of design.json (tb/README.rst in the patched copy)

Building
--------

.. code-block:: sh

   make eco-src     # rtl/, tb/ and design.json copied to build/eco/src and patched
   make eco-synth   # the patched RTL synthesized into build/eco/synth/hcs_chip.v
   make eco-bench   # lock, design and bench of signoff/hcs_chip_eco.toml (ci-eco in CI)

Each patch is applied with ``patch -p1`` and no fuzz, and a hunk that does
not apply stops the build. The patched design.json names the copies in
build/eco/src. The netlist of ``eco-synth`` is made with the base's
synthesis settings and is the reference that the ECO layout is proved
against.

A patch is remade from a copy of the base files and an edited copy, with
``diff -u --label a/FILE --label b/FILE``, one file after another.

Results
-------

``make eco-bench`` on ``3c0b669`` passed lock, design and all twelve bench
runs (``SIGNOFF PARTIAL``, 3 passed, 104 s). The ``saturation`` run alone
simulates 13.4 ms and takes 74 s, because a counter steps at most once a
hit and a link sends a hit every eight link cycles. All runs took 105 s
together, and sign-off notes that over 40 s the gate-level and mutant runs
become slow. Neither coverage nor mutants were run on the patched design.

``make eco-synth`` gives 51,198 cells (12,195 flip-flops) against 51,397
for the base netlist in build/synth, with the same settings.

The patched bench was also run by hand in Verilator on three wrong designs,
each built from the patched copy with one change to ``rtl/csr.sv``:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - release 1.1 (``csr.sv`` unpatched)
     - every run fails at the first read of ``ID`` (0x48435301); with the
       error limit raised, ``saturation`` reads ``truncated`` at 8 to 153
       after 65,689 truncations
   * - increment ahead of the clear
     - ``clears`` reads 5 at step 11, where the design reads 0
   * - every counter saturating
     - ``saturation`` reads ``hits`` at 65,535 after 65,689 hits

On release 1.1, ``clears`` has no miss besides ``ID``, since its clear
already wins over an increment.
