Host Protocol Rules
===================

The host reaches the register bus with UDP requests. Each request carries a
16-bit session tag, a 16-bit sequence number and a list of reads and writes,
and the response echoes all three. The MAC keeps the current session tag, the
last sequence number it ran and that request's response. It handles one
request at a time.

================================= ==========================================
Request                           Outcome
================================= ==========================================
Open (number 0), new tag          The tag becomes current, the kept number
                                  becomes 0 and the kept response is cleared.
                                  An empty response is sent.
Open (number 0), current tag,     An empty response is sent and nothing is
kept number 0                     reset.
Open (number 0), current tag,     Refused with a session error. The tag
kept number above 0               belongs to a session that has run requests.
Other tag than the current one    Refused with a session error, not run.
Number equal to the kept number   Answered from the kept response, not run.
Number one above the kept number  Run, then kept with its response.
Any other number                  Refused with a sequence error, not run.
Arrives while a request runs      Dropped and counted. The host retries.
================================= ==========================================

Number 0 is never used by a real request, and the count after 65535 goes on
at 1. A host opens a session before its first real request and completes the
open first. If its open is refused, it waits until no packet of that open can
still be in the network and opens again with another tag, so a program that
restarts with the tag of the last session never gets that session's kept
response. It must
not reuse a number while an older packet with that number can still be in
the network, which holds because a packet lives far less than the time of
65535 transactions or of a program restart.

Model checks
------------

The rules were model-checked before any MAC RTL was written, with two Murphi
models in ``models/murphi`` run by ``make model`` (Rumur, outside CI).

``host_messages.m`` has one host and the MAC joined by a network that loses
packets and delivers them in any order, two packets in flight each way, three
sequence numbers per session and two sessions, each of which may take either
of two tags, so a restarted program can reuse the last tag. The host retries
at will. A new session starts, and a refused open is retried with another
tag, only after the old packets have left the network. The checks are that no request runs twice, that the host accepts no
response of another session or a kept response of a request that never ran,
and that every session can finish. ``host_pipeline.m`` has the MAC's request
path cycle by cycle: a receive stage that classifies a request against the
kept state, a register-bus stage of two cycles and the response stage that
writes the kept state. It checks that no request runs twice and that the host
can finish.

================================= ========= =================================
Model and rules                   Result    Failing case
================================= ========= =================================
Messages, rules above             pass      none (14,269 states)
Messages, the plan's rules        fails     a late copy of request 1 arrives
                                            after request 2 ran and runs again
Messages, number 0 reset, no tag  fails     a late copy of the open resets the
                                            kept number after request 1 ran,
                                            and a retry of request 1 runs again
Messages, open with the current   fails     a restarted program reuses the tag,
tag always answered                         its open resets nothing, and its
                                            request 1 gets the old session's
                                            kept response
Pipeline, one request at a time   pass      none
Pipeline, no stall (the plan)     fails     a retry that arrives while its
                                            original waits for the bus is
                                            classified against the old kept
                                            number and runs twice
================================= ========= =================================

The figures come from ``make model`` (record ``runs/murphi.md``). The models
leave out the ARP exchange, the content of reads and writes beyond one
register, packet corruption (the UDP and Ethernet checksums drop such
packets, which the model covers as loss), and the tag reuse after 65,536
sessions. Each failing case is a directed test of the MAC in the
verification plan.
