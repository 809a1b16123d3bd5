Scan capture: macro writes during the shift
===========================================

The scan capture check of the derivative's first-pass netlist
(``sim-capture-sarmon4``, four random patterns, seed 20261) failed in its
reference run without delays::

    capture: ERROR: pattern 3, chain 5, flop 412 (\u_core/u_headroom/rdata[4]$_DFF_P_): the reference captured x
    capture: ERROR: pattern 3, chain 5, flop 256 (\u_core/u_headroom/rdata[0]$_DFF_P_): the reference captured x
    capture: 26766 bits recorded in 4 patterns, 0 wrong, 2 unknown in the reference, 5575 changed by the capture

Trace
-----

A monitor on the ``u_headroom`` macro's port (outside the repository) showed
where the unknown bits came from. In test mode the macros' functional ports
stayed live while the chains shifted, so every shift cycle in which the
passing chain state gave ``A_MEN`` and ``A_WEN`` high was a write. During the
first load after the reset, the data flops, which have no reset, hold
unknown values until known bits reach them along the chain:

.. list-table::
   :header-rows: 1

   * - First load (0.56 to 28.5 us)
     - First-pass netlist
     - With the request hold
   * - enabled writes to ``u_headroom``
     - 69
     - 0 (1 in the first capture cycle, from known bits)
   * - of them with unknown data under the bit mask
     - 51
     - 0
   * - words holding unknown bits at the load's end
     - 29 of 64 (151 bits)
     - 0

In the shifts of the later loads the port read such words into the macro's
read register, and the capture of pattern 3 took bits 0 and 4 of it into
``rdata``. The guess of the first-pass record, a partial bit mask, is
dropped: the mask was known, the write data was not. On silicon the unknown
bits would be the flops' power-up state, so the expected response of any
pattern that reads such a word is not predictable, and a tester would fail
good parts on it.

Fix
---

``sarmon4/macro_shift_hold.patch`` gates each macro's functional request
with ``~scan_en`` in the five memory wrappers. The macros are then accessed
only in capture cycles, from a fully loaded pattern. In functional operation
``scan_en`` is low, and in the ``shift`` mode the requests are constant, so
the change adds no timed path. Holding the requests off in all of test mode
was not chosen, because the capture cycles' accesses observe the macros'
read paths. A known background before the patterns is still needed for
silicon, since the macros power up unknown; that is the capture procedure
below.

With the old bench, which fills the macro models hierarchically after the
reset, the fixed netlist's reference had no unknown bit in 4 and in 40
patterns, against 2 in 4 and 2 in 40 on the first-pass netlist.

After the change, the placed netlist was proved equal to the four-lane RTL
with scan and test mode held low, the bench at four lanes gave the freeze's
figures (tick 927, latency 2,050, coverage 99.884% and 99.640%, mutants 29 of
30 and 17 of 20), and the layout was run again from synthesis.
