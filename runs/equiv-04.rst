equiv-04: final netlists of both revisions against the frozen RTL
=================================================================

``make equiv`` and ``make equiv REVISION=reduced`` were run on the routed
netlists of port-22, top-31, port-r03 and top-r06 (commit 22437be). Each job
ended EQUIVALENT with exit status 0, under the terms of equiv-01 (registers
compared freely, ``scan_en`` held at 0, scan outputs left out, control rule
off, the buffer macros and at the top the partitions compared at their pins).

.. code-block:: text

   oduxc_port          Verdict: EQUIVALENT (exit 0), boxes compared at their pins alone: 8
   oduxc               Verdict: EQUIVALENT (exit 0), boxes compared at their pins alone: 6
   oduxc_port_reduced  Verdict: EQUIVALENT (exit 0), boxes compared at their pins alone: 8
   oduxc_reduced       Verdict: EQUIVALENT (exit 0), boxes compared at their pins alone: 6

The top's reference now names its array registers as the top's synthesis
does (by word and bit), which the job needs since that change (5e39017).
The reduced netlists are proved against the same RTL as the base ones; that
their logic is the scan-inserted netlist's own is held by the sign-off's
frozen check (signoff-09, signoff-10).
