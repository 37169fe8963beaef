# Release 1.2's layouts, netlists and abstracts, as its clean release run at ee1232c built them
# (sha256sum of the files under build/). make check-base compares the rebuilt bases with them.
b77d37527ea440d2795d8c99afe2ecb6bf5d21967e4217818dc3396fbedca4ec  build/afc_slice/layout/afc_slice.def
21d4316cc3bbf9265f22ab8a81e4b3f7d64a20e9b1a6c3cb5821fc4d2b29623a  build/afc_slice/layout/afc_slice.v
4401de9c19c83dd48ff7faffcacfb50e8b7c50ed1387c4ca15e6892377ce4557  build/afc_slice/layout/afc_slice.lef
e4431c344a9a56cdcc095fe7f82244d958d303465aad75ecdbc286e4c79b4011  build/afc/layout/afc.def
5bd5ac544144cd210faa742945cb292ff137e73e54f2719cbaa89a62a16e0b9b  build/afc/layout/afc.v
44db10b908fc9f5dfa47e8e4a05c9cd4af3ced994eba56afeb848f845102f15b  build/afc/layout/afc.lef
