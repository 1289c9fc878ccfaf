.. --------------------------------------------------------------
.. index.rst    Vesoul-EQ design documents
.. --------------------------------------------------------------

===================
Vesoul-EQ Documents
===================

Vesoul-EQ is the four-branch Doppler ICI cancellation equalizer of a COFDM
diversity receiver, built on IHP SG13G2 at 118 MHz. Its documents are listed
in the following table.

=================================================  ==========================================================
Document                                           Content
=================================================  ==========================================================
`Specification <spec.html>`_                       schedule, units, formats, admission and counters, resets,
                                                   floorplan, clocking, power grid and release history
`Interface <interface.html>`_                      ports, registers, and the outcome of meeting requests
`Design Review <design_review.html>`_              failing cases, fixes and the runs that cover them
`Integration Notes <integration.html>`_            outline, pins, supply and IR, timing views, clocks, resets,
                                                   scan, power, cell audit, hand-off views
=================================================  ==========================================================
