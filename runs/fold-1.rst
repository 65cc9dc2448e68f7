Fold of eco1 and eco2 into the sources (run fold-1)
===================================================

Revision B starts from the function of eco2. Release 1.3 (commit f14c341)
kept the base RTL, model and bench in ``rtl/``, ``model/`` and ``tb/`` and
made each metal revision's sources by patching a copy of them. The fold
copies eco2's patched files into the tree, so that the design's own sources
are release 1.3's eco2 sources.

How it was checked
------------------

Commit f14c341 was unpacked into a scratch folder with ``git archive``, and
its ``eco/apply.py eco2`` wrote the eco2 sources there (the eco1 and eco2
patches, applied in order, and the cases generated with ``--eco eco2``). Each
of the 47 files below was compared with the folded tree by SHA-256, and every
one is the same byte for byte. No equivalence proof was needed for the RTL.

.. list-table::
   :header-rows: 1

   * - Files
     - Count
     - Result
   * - ``rtl/*.sv``
     - 21
     - same
   * - ``model/ntt_model.py``
     - 1
     - same
   * - ``tb/ntt_engine_tb.sv``
     - 1
     - same, and equal to the locked bench
   * - ``tests/cases/*.hex``
     - 24
     - same, and equal to the locked cases

The case generator is eco2's with its ``--eco`` option taken out, so that
``eco2_segments`` is one of its default runs. ``python3 tests/gen_cases.py
--out DIR`` writes the 24 case files, and ``diff -r`` finds them equal to the
locked ones. The model's own tests (``model/test_ntt_model.py``, 35 tests)
pass. Both design files run ``+test=eco2_segments`` beside the other eleven.

First lines of the comparison::

    same 07dec42e07a3f8b0 rtl/ntt_address_gen.sv
    same 88311e6014dd3973 rtl/ntt_butterfly.sv
    same 2e6e8d059a3c956c rtl/ntt_carry_save_tree.sv
    same 3ed5b3def96ca1d8 rtl/ntt_clock_gate.sv
    ...
    same: 47
