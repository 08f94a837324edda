K1: the withdrawn macro fails the build
=======================================

``make kit`` copies the ihp-sg13g2 platform to build/kit without any view of
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, and every flow stage reads that copy.
``make kit-withdrawn`` then synthesizes a one-instance design of the withdrawn macro
on the copy. It must fail, and it did::

    ../../var/cache/skathi-bcr/build/kit_check/withdrawn_user.sv:6:3: error: unknown module 'RM_IHPSG13_1P_1024x64_c2_bm_bist'
    Build failed: 1 error, 0 warnings
    check_withdrawn: synthesis of an instance of RM_IHPSG13_1P_1024x64_c2_bm_bist failed as it must

The ORFS log hides the elaboration message, so flow/check_withdrawn.sh calls Yosys
directly to print it.
