# Content hashes of the metal revision of release 1.3 (run 26): routed DEF, and GDS with its dates as zeros
def  09629e78edef91fa61442a38f2bde6f48f0fee6c3b248dd7a94859d6b173b199
gds  544b69a3bc01a94c1bb125fce8a1c3d2eb012cc636ed62115c5545ffe908f9a1
