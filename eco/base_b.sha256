# Content hashes of base B (run 23): routed DEF, and GDS with its dates as zeros
def  139ed00ddc0ab7bc3aedda750a80ca0f4393bc7189eba1dbc4929f244e55071b
gds  45ff3a566b1c09765f66b8ad77e6107e9813fab7966dfedb70fb4575bbc9c2d6
