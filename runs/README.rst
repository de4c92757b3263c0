Runs
====

One row per run that decided something; each has a record beside this table.
WNS, TNS and hold are at the SS corner in the functional mode. A dash means
the run did not reach that stage.

=============================  ========  ============  =========  ========  =======  ========  =====  ==================
run                            commit    stage         WNS (ps)   TNS (ns)  hold     overflow  DRC    area (um2)
=============================  ========  ============  =========  ========  =======  ========  =====  ==================
sublists-sizing                4951b59   synthesis     -220       --        --       --        --     24,080 (at 32)
partition-trial-160            trial     routing       -191       -601      +5.3     none      0      50,463 core
bench-first                    1060260   RTL bench     --         --        --       --        --     --
ci-dry-run                     29b21aa   placement     -10.7      -0.47     +5.7     --        --     44,790 core
partition-routed-ci            9a3b1d9   routing       -64.2      --        +5.1     none      0      44,790 core
top-routed-ci                  9a3b1d9   routing       +4.5       0         +10.1    none      0      --
partition-32-routed            725644a   routing       +8.9       0         +5.0     none      0      44,790 core
layout-round-three             4e42183   routing       -65.6      -1.04     +6.4     none      0      44,790 core
ci-7f86053 (partition)         7f86053   eco           -64.3      -28.2     +5.1     --        0      44,790 core
ci-7f86053 (top)               7f86053   eco           +39.1      0         +9.9     --        0      197,520 die
signoff-7f86053 (top)          7f86053   sign-off      +45.0      0         +8.1     --        412    197,520 die
signoff-7f86053 (part)         7f86053   sign-off      -52.7      -13.4     -17.2    --        --     44,790 core
layout-round-four (part)       576f496   sign-off      +11.9      0         +4.9     --        --     44,790 core
layout-round-four (part)       031a813   eco           +2.8       0         +5.7     --        0      44,790 core
layout-round-four (top)        031a813   eco           +18.9      0         +8.4     --        0      197,520 die
layout-round-four (flat)       031a813   flat timing   +2.8       0         +5.7     --        --     --
signoff-2537fe0 (part)         2537fe0   sign-off      +3.7       0         +14.5    --        0      44,790 die
signoff-31d7810 (part)         31d7810   sign-off      +4.7       0         +19.3    --        0      44,790 die
signoff-31d7810-top            31d7810   sign-off      +6.9       0         +25.5    --        1      197,523 die
layout-round-five (part)       501cc54   eco           -1.4       -0.001    +5.4     --        0      44,790 core
layout-round-five (top)        501cc54   eco           +12.0      0         +10.3    --        0      197,520 die
layout-round-five (flat)       501cc54   flat timing   +2.2       0         +25.4    --        --     --
signoff-501cc54 (part)         501cc54   sign-off      +10.6      0         +25.9    --        0      44,790 die
signoff-501cc54-top            501cc54   sign-off      +24.9      0         +27.5    --        0      197,523 die
layout-round-six (part)        d3d2eb0   eco           +0.4       0         +7.5     --        0      44,790 core
layout-round-six (top)         d3d2eb0   eco           +23.2      0         +8.4     --        0      197,520 die
layout-round-six (flat)        d3d2eb0   flat timing   -27.0      -0.256    -9.2     --        --     --
signoff-d3d2eb0 (part)         d3d2eb0   sign-off      +6.7       0         +10.8    --        0      44,790 die
layout-round-seven (part)      101638e   eco           +1.9       0         +7.5     --        0      44,790 core
layout-round-seven (top)       74f9fe4   eco           +21.9      0         +7.8     --        0      197,520 die
layout-round-seven (flat)      74f9fe4   flat timing   +1.9       0         +7.5     --        --     --
signoff-101638e (part)         101638e   sign-off      +7.1       0         +10.8    --        0      44,790 die
signoff-74f9fe4-top            74f9fe4   sign-off      +21.1      0         +10.8    --        0      197,523 die
layout-round-eight (top)       9dadd8a   eco           +25.2      0         +6.6     --        0      197,520 die
layout-round-eight (flat)      9dadd8a   flat timing   +1.9       0         +7.5     --        --     --
signoff-b7eb478 (part)         b7eb478   sign-off      +7.1       0         +10.8    --        0      44,790 die
signoff-2542adf-top            2542adf   sign-off      +14.3      0         +19.1    --        0      197,523 die
layout-round-nine (part)       e3635a4   eco           +1.9       0         +6.3     --        0      44,790 core
layout-round-nine (top)        e3635a4   eco           +23.2      0         +5.2     --        0      197,520 die
layout-round-nine (flat)       e3635a4   flat timing   +1.9       0         +11.0    --        --     --
signoff-e9d6a6c (part)         e9d6a6c   sign-off      +13.5      0         +16.2    --        0      44,790 die
signoff-e9d6a6c-top            e9d6a6c   sign-off      +31.1      0         +1.7     --        0      197,523 die
signoff-44ec56f (part)         44ec56f   sign-off      +13.5      0         +16.2    --        0      44,790 die
signoff-44ec56f-top            44ec56f   sign-off      +31.1      0         +1.7     --        0      197,523 die
layout-round-ten (first)       ca4533e   eco           -82.0      -1.41     +11.3    --        0      44,790 core
layout-round-ten (part)        00b2b1a   eco           +3.8       0         +7.8     --        0      44,790 core
layout-round-ten (top)         00b2b1a   eco           +14.5      0         +9.0     --        0      197,520 die
layout-round-eleven (part)     5fdcfde   eco           +11.9      0         +7.0     --        0      44,790 core
layout-round-eleven (top)      5fdcfde   eco           +21.0      0         +9.1     --        0      197,520 die
layout-round-eleven (flat)     5fdcfde   flat timing   +11.9      0         +20.1    --        --     --
layout-round-twelve (part)     c129ffa   eco           +0.6       0         +6.2     --        0      44,790 core
layout-round-twelve (first)    c129ffa   flat timing   +0.6       0         -17.7    --        --     --
layout-round-twelve (top)      f24b1a6   eco           +33.4      0         +9.1     --        0      197,520 die
layout-round-twelve (flat)     f24b1a6   flat timing   +0.6       0         +12.7    --        --     --
signoff-5fdcfde (part)         5fdcfde   sign-off      +15.7      0         +17.5    --        0      44,790 die
signoff-51e0b4c-top            51e0b4c   sign-off      +30.4      0         +2.8     --        0      197,523 die
signoff-744bb08 (part)         744bb08   sign-off      +4.9       0         +23.2    --        0      44,790 die
signoff-bb0a876-top            bb0a876   sign-off      +31.8      0         +5.4     --        0      197,523 die
layout-round-thirteen (part)   93358e0   eco           +3.2       0         +7.2     --        0      44,790 core
layout-round-thirteen (first)  93358e0   flat timing   -6.8       -0.012    +9.7     --        --     --
layout-round-thirteen (top)    704bab6   eco           +37.2      0         +8.7     --        0      197,520 die
layout-round-thirteen (flat)   704bab6   flat timing   +3.2       0         +9.7     --        --     --
layout-round-thirteen (trial)  trial     eco           +3.2       0         +7.8     --        0      44,790 core
signoff-23b44ff (part)         23b44ff   sign-off      +8.3       0         +9.1     --        0      44,790 die
signoff-89475e7-top            89475e7   sign-off      +20.8      0         +7.0     --        0      197,523 die
layout-round-fourteen (part)   3f190b9   eco           +11.3      0         +6.1     --        0      44,790 core
layout-round-fourteen (first)  3f190b9   flat timing   +11.3      0         -8.0     --        --     --
layout-round-fourteen (top)    c65cb70   eco           +13.4      0         +9.3     --        0      197,520 die
layout-round-fourteen (flat)   c65cb70   flat timing   +11.3      0         +21.5    --        --     --
signoff-739a00f (part)         e75a58e   sign-off      +28.6      0         +5.5     --        0      44,790 die
=============================  ========  ============  =========  ========  =======  ========  =====  ==================
