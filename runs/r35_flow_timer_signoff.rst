R35 flow timer against sign-off
===============================

The flow's timer read every release layout worse than sign-off: the top by
76 ps in release 1.1 (+0.225 against +0.301 ns) and by 150 ps in release
1.2, where the final stage and the flat timing check read +0.156 ns on link
6's liveness path and sign-off +0.306 ns. The slice's ECO stage read
+0.707 ns against +0.765 ns, and hold at the fast corner 9 ps (top) and
29 ps (slice) worse. This run compared the two on release 1.2's layout
(``12_lock_filter`` on release 1.1's slice), endpoint by endpoint and arc
by arc, and timed the same layout again with the corrected flow. No layout
was rebuilt.

Cause
-----

The liveness path, sign-off against the flow's flat check through the
views::

    link_locked_filtered_q[6] -> g_intake[14].u_intake.words_left_q[1]/D
    sign-off   launch 2.0030  arrival 8.0528  capture 1.9188  slack +0.4866
    flow       launch 2.02    arrival 8.35    capture 1.88    slack +0.156

The 0.2 ns uncertainty, CRPR (+0.056 ns) and the 5% derates were the same,
and the launch clock was 17 ps later in the flow through its buffers'
loads. The data path was 0.28 ns longer in the flow, spread over all 42
cells (``remap16557`` 0.2057 ns into 0.0134 pF in the flow, 0.1944 ns into
0.0114 pF with sign-off's inputs). We swapped one input at a time in sessions of the layout tool,
one corner each, the constraints read behind the parasitics:

.. csv-table::
   :header: cell views, parasitics, liveness path (ns), worst setup (ns)

   kit Liberty, flow's extraction, +0.156, +0.156
   kit Liberty, sign-off's SPEF, +0.209, +0.193
   kit Liberty less ranges, flow's extraction, +0.432, +0.290
   kit Liberty less ranges, sign-off's SPEF, +0.486, +0.257
   stock platform's Liberty (sign-off's), sign-off's SPEF, +0.486, +0.257
   "sign-off (OpenROAD session)", , +0.487, +0.306

- The kit's Liberty gives each input pin a capacitance range (on average
  12% above and 10% below nominal), and the timer loads a late edge with
  its top and an early edge with its bottom. Sign-off reads the stock
  platform's copy, whose ranges equal the nominal value. The delay tables
  are the same within 0.7%. With the range lines removed from the kit's
  file the slack equals that of sign-off's library on the paths compared.
- The flow's extractor reads about 0.11 fF more per pin than OpenROAD's
  with the same rules, which cost the path another 54 ps. OpenROAD's
  extractor run by the flow on the stage's DEF gives sign-off's SPEF, line
  for line but the date.
- The flow's worst is then ``scan_out[15]``. For an output delay the flow's
  timer captures at the reference register's early clock arrival with CRPR
  (1.892 ns, 0.029 ns credit), sign-off at its late arrival (2.091 ns), so
  the flow reads +0.257 where sign-off reads +0.430 ns. Sign-off's worst,
  ``scan_in[13]`` into ``u_slice3``, reads +0.3055 against +0.3056 ns.

Fix
---

- The technology set-up writes the kit's slow, typical and fast Liberty
  less their ``rise_capacitance_range`` and ``fall_capacitance_range``
  lines into ``build/tech/liberty/`` (412 lines a file), with each copy's
  checksum in ``settings.tcl``. The flow's sessions read these copies.
- ``extract_corners`` extracts with OpenROAD's extractor and the kit's
  rules on the stage's DEF, in a session of its own (55 s for the top, 6 s
  for the slice), blanks the SPEF's date and scales the capacitance unit
  per corner as before.

Output ports stay as they are. The constraints are not changed for a
difference of the flow's timer, which reads them pessimistically.

Results
-------

Release 1.2's layout, setup at the slow corner and hold at the fast one, in
ns. The "after" rows ran the changed set-up, ``extract_corners`` and
timing procedures on copies of the released databases:

.. csv-table::
   :header: reading, "top, setup", "top, hold", "slice, setup", "slice, hold"

   sign-off (R29), +0.306, +0.063, +0.765, +0.133
   "flow before, final stage", +0.156, +0.053, +0.707, +0.104
   "flow before, flat check", +0.156, +0.054, ,
   "flow after, final stage", +0.257, +0.062, +0.763, +0.133
   "flow after, flat check, views / flat", +0.257 / +0.270, +0.063 / +0.063, ,

The slice's ECO round reads its constraints on ``10_route``'s wires, here
extracted the new way too, and reads +0.765 ns with them read again behind
its own. Every endpoint against sign-off's own list, flow minus sign-off in
ps:

.. csv-table::
   :header: endpoints, "top, before", "top, after", "slice, before", "slice, after"

   "registers and slice pins, setup, sign-off slack under 1 ns", "-312 (-366 to -29)", "-0.8 (-3.6 to +11.0)", "-32 (-53 to -11)", "+0.2 (-1.3 to +0.5)"
   "registers and slice pins, hold, sign-off slack under 0.3 ns", "-10.8 (-53 to +2)", "-0.1 (-16.5 to +0.8)", "-10.5 (-44 to 0)", "0.0 (-22.8 to +0.4)"
   "output ports, setup", "-185 (-231 to -9)", "-149 (-175 to 0)", "-105 (-126 to -58)", "-73 (-80 to -42)"
   "output ports, hold", "-75 (-103 to -8)", "-41 (-72 to 0)", "-54 (-62 to -43)", "-31 (-34 to -18)"
   "recovery", "-63 (-110 to -7)", "+11.4 (-1 to +13)", "-51 (-85 to -33)", "0.0 (-1 to +1)"

Each cell gives the mean and the range. The "before" columns read each
corner in a session of its own, so the slice's worst reads +0.730 and
+0.113 ns there against +0.707 and +0.104 ns in its stage report, which
loads both corners and reads the constraints before the new wires.

Release 1.1's top (R26) through the changed procedures: +0.262 ns setup
(``scan_out[15]``, with ``scan_in[13]`` at +0.30 ns) and +0.062 ns hold in the final
stage's report, against sign-off's +0.301 and +0.063 ns.

Not done
--------

- No layout was run with the change, so the margins by stage were not
  measured again (Technology set-up, Margins by stage). A layout that
  repairs on the new reading will carry less setup into sign-off than R29.
- The flow figures were not read again. The net-delay check's extracted
  values now come from OpenROAD's extractor, which differs from the old one
  by under 0.5% on nets over 50 fF, so the 1,000 longest nets move little.
- The 16 lock filter flops read 0.14 to 0.27 ns worse (1.6 ns or more of
  slack): on ``spare_30_mux`` the flow's timer reads the select's
  conditional arc (0.8248 ns) where sign-off reads the default one
  (0.5895 ns), with either library. The recovery difference (+11 to
  +13 ps, all with 2.6 ns or more) and 48 hold endpoints up to 49 ps worse
  (0.29 ns or more) were not traced further.
- Synthesis and the slice's typical view still read the kit's Liberty with
  its ranges. Sign-off's typical corner was not compared.
- The shift mode was compared by its worst slack only: the flat check
  through the views reads +1.743 ns of setup and +0.063 ns of hold, as
  sign-off does (+1.744 and +0.054 ns before).
