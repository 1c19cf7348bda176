Counter ECO on release 1.0's reduced layouts
============================================

These are the counter ECO's edit tables, layout script and bench patch as
drawn on the reduced revision of release 1.0 (layouts port-r03 and
top-r06, built from the RTL before the mends of mend-01). The layouts of
the mended RTL (port-r04 and top-r07) have other gate and net names, so
these tables no longer apply to them; the present edit tables are in
``eco/``.

They are kept for the record. Neither the build nor CI reads this folder.
They run at commit 0e6354d, where they were ``eco/oduxc_port_edits.tcl``,
``eco/oduxc_edits.tcl``, ``eco/eco_counters.tcl`` and
``eco/counter_read_clear_tb.patch``, with ``make eco`` of that commit
(run record eco-01). The RTL patch ``eco/counter_read_clear.patch`` and the
level settings ``eco/oduxc_port.mk`` and ``eco/oduxc.mk`` are unchanged
since then and are not repeated here.
