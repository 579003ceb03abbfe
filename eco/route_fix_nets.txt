# nets routed again after the post-route step (eco/route_fix.tcl), one violation a line
# Written by hand from the violations file of sign-off's routing check in the ECO sign-off run at
# c64bc04 (ECO record): Corner Spacing on M2 between a net that the held route had routed in its
# first round and a kept wire, which the router had not counted.
_35712_ net6592
