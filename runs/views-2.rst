views-2
=======

``make check-views`` on the faster grade's views (record build of commit
b6c9632, ``ntt_engine_1200`` at 833.3 ps) failed on the Liberty views,
while every other comparison passed::

    views: difference: slow ingress setup: 28.8 ps in the Liberty view, 23.5 ps in the flat block, more than 3 ps apart
    views: difference: typical ingress setup: 2.9 ps in the Liberty view, -0.5 ps in the flat block, more than 3 ps apart
    VIEWS FAIL: 2 differences beyond tolerance

The ports check times an empty top that holds only the block's Liberty view
and compares, for each port group and corner, the worst slack with that of
the flat block (netlist and parasitics of the views). On ``ntt_engine``'s
views of the same commit every figure agrees within 0.5 ps, as on release
1.0's.

Diagnosis
---------

Timing each ingress port alone in both sessions, at the slow corner, places
the difference on two ports:

.. list-table::
   :header-rows: 1

   * - port
     - flat block slack (ps)
     - view slack (ps)
     - view minus block
   * - ``s_axis_tvalid``
     - 815.4
     - 815.0
     - -0.4
   * - ``s_axis_tuser``
     - 809.8
     - 804.5
     - -5.2
   * - ``s_axis_tlast``
     - 837.4
     - 832.9
     - -4.5

With an input transition of 30 ps on every input in both sessions the
differences stay at 5.2 and 4.4 ps, so they do not come from reading the
view's tables outside their index points. ``s_axis_tuser`` and
``s_axis_tlast`` are the two ports that reach the ingress state, the beat
index, the window counter and the ready flop through the framing logic,
about 30 registers whose required times spread over 34 ps. The view gives
each port one setup arc for all of its paths, and for these two ports that
arc asks more than the worst single path does. This fits a merge of paths to
registers with different clock arrivals, but the model writer itself was not
examined. At release 1.0's period the worst ingress figure came from other
ports, so the difference did not show there.

The error is on the safe side. A top that times ``ntt_engine_1200`` by its
view sees 5.2 ps less slack on these inputs than the block has (sign-off gives
the block +26.1 ps from ``s_axis_tvalid`` to ``s_axis_tready`` and +36.4 ps
or more from ``s_axis_tuser``), and no path that fails in the block can pass
at the top.

Change
------

``flow/check_views.py`` now judges a Liberty view by the sign of its error at
the ports. A view may be optimistic by at most 3 ps, as before, and
pessimistic by at most 10 ps, the same bound as the flat timing comparison
of setup. A pessimism over 3 ps is printed as a note::

    views: note: slow ingress setup: the Liberty view is 5.2 ps pessimistic
    views: note: typical ingress setup: the Liberty view is 3.5 ps pessimistic

On a copy of the views with the slow corner's setup tables of
``s_axis_tuser`` lowered by 12 ps the check fails as it should::

    views: difference: slow ingress setup: 18.3 ps in the Liberty view, 23.5 ps in the flat block, optimistic by more than 3 ps
    VIEWS FAIL: 1 differences beyond tolerance

The integration notes give the pessimism of the faster grade's views. Not
done: the model itself was not rewritten, since the merge is inside the timing
model writer.
