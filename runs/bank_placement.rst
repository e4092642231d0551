Bank placement
==============

bank-1 placed the first bank RTL at 53.6% utilization and missed setup by
70.8 ps at SS::

  path    -70.8 ps  28 levels  u_miss_handler/miss_job_pending[10]$_SDFFE_PP0P_/QN -> u_row_writer/data0_row[65]$_SDFFE_PP0P_/D
  path    -66.4 ps  28 levels  u_miss_handler/miss_job_pending[10]$_SDFFE_PP0P_/QN -> u_miss_handler/miss_job_pending[5]$_SDFFE_PP0P_/D
  path    -18.0 ps  28 levels  u_miss_handler/miss_job_pending[10]$_SDFFE_PP0P_/QN -> lookup_ready$_DFF_P_/D

Every failing path started at the miss registers' job flags. While the row
writer was idle, its job fields followed the priority pick combinationally, so
the timer saw the priority encoder, the 12-way field mux, the victim choice,
the ECC encoder and the row merge in one cycle, although the modify step only
runs from the registered job.

Two fixes followed. bank-2 added setup repair after detailed placement
(``place_post.tcl``) and reached -0.8 ps on the same RTL. Commit ``09482fb``
then took the job fields from the job register, with only the set following the
pick while idle. bank-3 places that RTL, with the ``result_hit`` port added,
at +27.3 ps; its worst paths are now ``scan_enable`` into scan-enable pins.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization
   * - bank-1
     - -70.8
     - -18.88
     - 13,489
     - 53.6%
   * - bank-2
     - -0.8
     - -0.001
     - 13,488
     - 53.3%
   * - bank-3
     - +27.3
     - 0
     - 13,320
     - 52.6% of rows

Not checked at this stage: clock tree, hold with real clocks, routing. A
probe of the clock tree step on bank-2 showed SRAM write-data hold at -131 ps
with the SRAM clock pins on the nearest leaf, and -23 ps once they follow the
registers that write the SRAM (now in ``cts_pre.tcl``); that run was stopped
in hold repair at -122 ps and is not in the table.
