Flat timing of run 6's slice with the top built on its views
============================================================

``make flat`` (scripts/flat_timing.tcl, each mode and corner in a session of
its own, propagated clocks, the top's SDC) read the final netlists and SPEFs
of two whole sign-off runs. Both pairs hold the top of ``top_closure`` built
on the views of run 6 of ``slice_closure`` (build/signoff/tmu_top, commit
e10d3b4):

* ``flat_run6``: with run 6's routed slice, before the timing ECO (build/flat,
  at commit f48dc69);
* ``flat_run6_eco``: with the slice after the timing ECO's ninth form, whose
  whole run is the recorded one (``make flat
  FLAT_SLICE_RUN=build/keep/eco9_signoff FLAT_OUT=build/flat/run6_eco``, at
  commit b52130e). The top was not built again on the ECO slice's views, so
  this pair is the ECO slice's netlist and parasitics in a top whose repair
  and balance read the views from before the ECO. The ECO moved no cell and
  kept the slice's pins.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``flat_run6``: setup WNS, hold worst, across the slice edges (setup, hold)
     - ``flat_run6_eco``: the same
   * - ``func``, SS
     - -28.8 ps (72 endpoints), +11.3 ps, +90.5 ps and +11.3 ps
     - -26.5 ps (115 endpoints), +11.7 ps, +92.5 ps and +11.7 ps
   * - ``func``, FF
     - +296.6 ps, -0.5 ps (1 endpoint), +296.6 ps and -0.5 ps
     - +297.6 ps, +0.1 ps, +297.6 ps and +0.1 ps
   * - ``shift``, SS
     - +6,840.5 ps, +11.3 ps
     - +6,842.5 ps, +11.7 ps
   * - ``shift``, FF
     - +7,046.6 ps, -0.5 ps (1 endpoint)
     - +7,047.6 ps, +0.1 ps

Setup fails only on the slice's own paths in its four copies, as in the
slice alone. Hold across the slice edges at FF is the weak point: the worst
path runs from ``u_slice2/u_output.referral_data[16]`` (clock at 339.5 ps)
to ``g_lane[2].u_referral_buffer.g_entry[5].data[16]``, whose gated branch
brings its clock at 408.3 ps, 68.8 ps later, through twelve delay buffers of
the top's tree and a balance buffer (flat timing with run 6's slice). The top's own whole run reads that path at +12.5 ps with
the slice's timing view; flat timing reads -0.5 ps with run 6's slice and
+0.1 ps with the ECO slice. With the trimmed top on run 5's views the same
edge read +4.6 ps (``flat_run5_top``). The referral buffer's balance points
are late against the slices' launch by more than the margin that the view
leaves, so this edge passes by 0.1 ps only, and stays listed as a weakness.
