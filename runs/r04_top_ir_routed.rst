r04: static IR after routing, hot spots cleared
===============================================

With the routed layouts and the same estimated power (195.5 mW at the top,
43.4 mW per partition), two hot spots stood out. In the partition, the memory
clock buffers sat together at a row end beside a memory halo; at the top, a
memory clock buffer sat at a row end away from the straps. The clock-buffer
placement now moves each such buffer beside a strap pair.

===================================== ============ ============ ============ ============
Spot                                  VDD before   VSS before   VDD after    VSS after
===================================== ============ ============ ============ ============
partition, memory clock buffers       2.00%        1.20%        0.42%        0.50%
top, memory clock buffer (row end)    1.33%        1.63%        1.25%        1.18%
===================================== ============ ============ ============ ============

The partition's budget is 0.6% and the top's 1.8%, so both are met with this
power. The after figures are from the current layout (``make pipe-ir top-ir``):
the partition's worst spots are now ordinary cells and leaf clock buffers near
(86, 32) um, and the top's are the packer registers and a leaf clock buffer in
the north channel near (121, 189) um. The power here is an estimate at an
activity of 0.2, not the virus run's, so the sign-off IR check, which uses the
virus activity, decides.
