two-port-rate-1: one slice fed from both ports at the full rate
================================================================

The response-order mend of ``c7b2661`` masked a slice's head at one port
while the other port's output register held any response of that slice.
The mask came from the per-slice counts ``held_reg`` in ``ha_egress``,
which fall only in the cycle after the held response has left. When the
port turn sends a slice's responses to the two ports in alternation, each
change of port therefore cost one cycle:

- cycle g: port 0 is granted the slice's head A, and port 0's count for the
  slice becomes 1;
- cycle g+1: A leaves on ``ha0_rsp``, but the next response B, for port 1,
  is still masked by port 0's count;
- cycle g+2: port 1 is granted B, which leaves in cycle g+3.

The slice got one response out every two cycles, its response buffer
filled and it took one lookup every second cycle.

The first mend
--------------

``4562111`` left out of the flag that a port passes to the other the
slice's response that is taken in the same cycle. B was then granted in
cycle g+1 and entered port 1's output register in cycle g+2, after A had
gone. The flag then depended on ``hax_rsp_ready`` in the same cycle, so a
path ran from each port's ready through the other port's arbiter to all
eight shared buffers' reads, which sit by their slices. At the base top's
placement (estimated parasitics, SS) it missed setup by 286.6 ps:

.. code-block:: text

   Startpoint: ha1_rsp_ready (input port clocked by clk)
   Endpoint: gen_response[3].u_rsp_buffer.out_data_reg[2]$_DFFE_PP_
    450.0  450.0 v input external delay
    ...
    138.9 1087.6 v wire11825/Y (BUFx16f_ASAP7_75t_R)
    ...
          -286.6   slack (VIOLATED)

The mend that stands
--------------------

``b3f1d23`` keeps the order where the responses leave, so that no path runs
from ``hax_rsp_ready`` to a grant:

- ``response_order`` queues, for each slice, the ports of its granted
  responses, oldest first (at most four, two in each output register);
- a port's output register offers its head only when that is its slice's
  oldest response;
- the flag that holds back a slice's head at the other port leaves out a
  lone response of the slice at the port's head after a cycle in which its
  home agent was ready, since that response is expected to leave now.

Every flag comes from flops. ``hax_rsp_ready`` reaches only its own port's
output register, held counts and the queues. When the expectation is wrong,
the other port's next response of the slice waits in its output register,
and that port's later responses wait behind it until the held one is taken.
The response path stays registered and the hit latency stays 7 cycles.

The bench case
--------------

``4ddd562`` adds ``response_order_full_rate`` to the end of the review run.
Both ports offer a lookup of slice 0 in every cycle, each a hit of a set of
its own, tag data returns 2 to 5 cycles after its read and both readies
stay high. Over 3,000 cycles after a start of 500 the case counts the
lookups taken at the pins and the slice's tag reads, judges the lower, and
fails under 0.95 lookups a cycle. The order watch runs throughout. The
figures below are of this first form, on slice 0 over 3,000 cycles.

.. code-block:: text

   full rate, slice 0: 3000 lookups taken at the pins and 3000 tag reads in 3000 cycles, 1.000 lookups a cycle
   ERROR 1 (cycle 21818): full rate: slice 0 took 0.575 lookups a cycle from both ports with both readies high, expected 0.95 or more

================ ====== ====== ======================= ===========
RTL              seed   rate   responses order-checked verdict
================ ====== ====== ======================= ===========
before 4562111   1      0.575  2,110                   BENCH FAIL
before 4562111   2      0.575  2,117                   BENCH FAIL
4562111          1      1.000  3,608                   BENCH PASS
4562111          2      1.000  3,608                   BENCH PASS
b3f1d23          1      1.000  3,608                   BENCH PASS
b3f1d23          2      1.000  3,608                   BENCH PASS
================ ====== ====== ======================= ===========

At ``b3f1d23`` the workload run gives 534.3 lookups per us and a hit
latency of 7 cycles as before, and the backpressure (seeds 1 and 2) and
stress runs pass. A copy of the RTL whose output registers offer every
response, without the oldest-response check, fails the review run with 12
order errors in the mixed-ready case (``slice 6: the response of port 1 id
231 left ahead of port 0 id 65, which was decided before it``).

The other cases of the review run print the same lines as before the new
case was added, on both seeds. The run takes about 21,300 cycles, against
17,700 before.

Every slice
-----------

Top sign-off's function checks at ``b3f1d23`` (lock, design, bench,
coverage and mutants, run by hand on this host) passed, with two survivors.
Survivor 24 is the event decode that ``make walker-bench`` catches.
Survivor 13 inverts bit 1 of port 0's held count for slice 5 in the
expectation that a lone response is leaving:

.. code-block:: text

   survivor 13 (all): rtl/ha_egress.v:113: u_ha0_egress.held_reg[11] inverted in 'held_reg[2*s +: 2] == 2'd1'

It turns that expectation off for slice 5 alone, which a case on slice 0
cannot see. ``2727157`` runs the case on each slice in turn, with a window
of 1,000 cycles after a start of 300. On a copy of the RTL with survivor
13's fault the review run fails (``full rate: slice 5 took 0.748 lookups a
cycle``); on the RTL all eight slices take 1.000 at seeds 1 and 2, and the
run takes about 29,000 cycles.

What the case does not check
----------------------------

With both readies high a response never waits in an output register, so
the order watch in this case cannot see a missing cross-port guard. On the
RTL of ``4562111``, a build without ``~other_holding`` in the request still
passed this case alone, at 1.000, while the held-ready and mixed-ready
cases of ``1c7bcec`` failed; they stay the check of the order. The timing
of ``b3f1d23`` is judged by the tops' sign-off in clean-signoff-9.
