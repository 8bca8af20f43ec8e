# Nets of release 2.1 routed again with the touched nets
# Each held wire blocked the router's access to a touched net's pin in an earlier run, which ended with a short.
_022551_
