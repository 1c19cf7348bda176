equiv-02: final netlists of port-20 and top-27 against the frozen RTL
=====================================================================

``make equiv`` was run on the routed netlists of port-20 and top-27 (RTL
of commit 571e234, the freeze). Both jobs ended EQUIVALENT with exit
status 0, in 2 min 12 s together on six threads, under the same terms as
equiv-01: registers compared freely, ``scan_en`` held at 0, the scan
outputs left out of both sides, the control rule off (glitches and the
crossings between the clocks are not checked), an x of the reference
free to take any value, and the buffer macros and, at the top, the
partitions compared at their pins alone.
