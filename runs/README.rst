.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==========
Runs
==========

Each run that decided something has a record in this folder. The table lists every run with its stage reached and main figures. Slack is at SS with 5% OCV and the specification's uncertainty; clocks are ideal before the clock tree. Area is standard-cell area without macros.

.. table:: Runs

   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================
   Run    Level    Stage         RTL              WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)   Record
   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================
   S01    slice    synthesis     e967baf, 24 ln   -46       -1,898     n/a        n/a       n/a    3,332        first_synthesis.rst
   S02    slice    synthesis     e967baf, 28 ln   -54       n/a        n/a        n/a       n/a    3,574        first_synthesis.rst
   S03    slice    placement     24 lanes         +29.9     0          +29.8      0         n/a    3,796        first_synthesis.rst
   T01    top      placement     e242224, 24 ln   +43.4     0          +5.1       0         n/a    4,804        n/a
   =====  =======  ============  ===============  ========  =========  =========  ========  =====  ===========  ==========================
