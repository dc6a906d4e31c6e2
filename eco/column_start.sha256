87116a411a40ffe63260ba4dd74d304adaa3e3330d6cd984398610a79a75cf32  build/txpc_column/final.v
f0089ca5d429099f103e781e8b0982a450cedc60cf1ccb3d4546ddd3b3b0f935  build/txpc_column/final.def
