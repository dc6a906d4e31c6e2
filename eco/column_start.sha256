87116a411a40ffe63260ba4dd74d304adaa3e3330d6cd984398610a79a75cf32  build/txpc_column/final.v
f0089ca5d429099f103e781e8b0982a450cedc60cf1ccb3d4546ddd3b3b0f935  build/txpc_column/final.def
51f5757c631ff713fa6dbe433f69e35a0bc0b23821145e1a4cf63c08c5c1d232  build/txpc_column/final.spef
