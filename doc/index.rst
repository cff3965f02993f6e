Jarosite-CTE documents
======================

Jarosite-CTE is the credit tree engine of a Clos fabric element, built in
ASAP7 at 850 MHz from one hardened slice placed eight times around a spine.
Start with the plan, then read the interface, which is binding wherever the
two differ.

==================================================== =====================================================
document                                             content
==================================================== =====================================================
`Jarosite-CTE plan <plan.rst>`_                      the design, its units and memories, floorplan, clock
                                                     tree, port budgets, reset stretch, configuration slot
                                                     and integration notes
`Jarosite-CTE interface <interface.rst>`_            ports, message formats, registers, resets and the
                                                     ordering of requests that meet
`Jarosite-CTE models <models.rst>`_                  the Murphi models of the messages and the bank
                                                     pipeline, what they leave out and what they found
`Jarosite-CTE design review <design_review.rst>`_    the review findings, each with its failing case, fix
                                                     and covering test
`Jarosite-CTE integration <integration.rst>`_        outline, pins, clocks, port budgets, resets, scan,
                                                     supplies, slice placement and the hand-off views
==================================================== =====================================================
