release,commit,version,shipping_build_id,upgrade_build_id,shipping_usercode,upgrade_usercode,source
1.0,d9eb023,0x00010000,-,-,0x00000000,-,"VERSION from the reg_bus parameter and the interface register table at d9eb023, which has no BUILD_ID register and no upgrade image; its pack rule gives ecppack no --usercode, and a bitstream packed by that rule reads USERCODE 0x00000000 in scripts/image_select.py"
1.1,a856184,0x00010001,-,-,0x00000000,0x00000000,"VERSION from the reg_bus parameter and the interface register table at a856184, the same in both images, no BUILD_ID register; both pack rules give ecppack no --usercode (runs/release-1.1.md, bitstreams of 2,252,245 and 2,254,563 bytes)"
1.2,e571e7a,0x00010002,0x434D0102,0x434D8102,0x434D0102,0x434D8102,"runs/release-1.2.md: USERCODE of both bitstreams, VERSION and BUILD_ID read after the reload of the upgrade load; reg_bus and the pack rules at e571e7a"
1.3,a790642,0x00010002,0x434D0102,0x434D8102,0x434D0102,0x434D8102,"runs/release-1.3.md: USERCODE of both bitstreams, VERSION and BUILD_ID read after the reload of the upgrade load; identities of release 1.2 kept (README known issue 20)"
1.4,bed07b6,0x00010004,0x434D0104,0x434D8104,0x434D0104,0x434D8104,"runs/release-1.4.md: USERCODE of both bitstreams in the ecppack log and the image-selection check, VERSION and BUILD_ID from cfg/release.txt at bed07b6"
1.5,e921d37,0x00010005,0x434D0105,0x434D8105,0x434D0105,0x434D8105,"runs/release-1.5.md: USERCODE of both bitstreams in the image-selection check, VERSION and BUILD_ID read after the reload of both upgrade loads, from cfg/release.txt at e921d37"
1.6,a71b3cd,0x00010006,0x434D0106,0x434D8106,0x434D0106,0x434D8106,"runs/release-1.6.md: USERCODE of both bitstreams in the image-selection check, VERSION and BUILD_ID from cfg/release.txt at a71b3cd (the upgrade loads, which read them after the reload, did not finish); fc681d9 after it keeps them"
1.7,bcd93f3,0x00010007,0x434D0107,0x434D8107,0x434D0107,0x434D8107,"runs/release-1.7.md: USERCODE of both bitstreams in the image-selection check, VERSION and BUILD_ID read after the reload of the testbench's upgrade load and BUILD_ID after that of the host utility's, from cfg/release.txt at bcd93f3"
1.8,721b672,0x00010008,0x434D0108,0x434D8108,0x434D0108,0x434D8108,"runs/release-1.8.md: USERCODE of both bitstreams in the image-selection check, VERSION and BUILD_ID read after the reload of the testbench's upgrade load and BUILD_ID after that of the host utility's, from cfg/release.txt at 721b672"
1.9,c2f7557,0x00010009,0x434D0109,0x434D8109,0x434D0109,0x434D8109,"runs/release-1.9.md: USERCODE of both bitstreams in the image-selection check, VERSION and BUILD_ID read after the reload of the testbench's upgrade load and BUILD_ID after that of the host utility's, from cfg/release.txt at c2f7557"
