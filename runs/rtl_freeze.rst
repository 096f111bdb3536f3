==========
RTL freeze
==========

The RTL is frozen as it stands at commit d144c56, the last commit that
changed a file under ``rtl/``. The routed runs r05 and r06 called for no RTL
change: their misses lie in the clock trees, the repair and the power grid.
The freeze is declared together with those runs, and from here on CI runs
sign-off's coverage check at the top (99.3% of lines and 99.4% of branches in
run r06, against 90%).

A later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit message.
