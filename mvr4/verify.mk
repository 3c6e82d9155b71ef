# Tests of release 4.0 beyond the locked bench
