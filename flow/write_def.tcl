# Writes the DEF of a saved database (env XCT_IN, XCT_OUT): signoff and openroad read DEF.
read_db $::env(XCT_IN)
write_def $::env(XCT_OUT)
