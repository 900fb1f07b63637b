top_final_grt_05: the final top rebuilt through global route on the committed flow
==================================================================================

After the rejected placement step of top_final_grt_04, the final top was rebuilt from global
placement on the committed flow (commit f74ac99)::

    make top-global-route REV=final

It repeats top_final_grt_03 exactly, as it must at a fixed thread count. The tree stage's branch
loop settled after 5 rounds with the same error, and global route gives the same figures::

    [INFO FLW-0946] branch round 4: 0 branches rebuilt, worst error 11.4 ps, mean 522.9 ps
    final |      12 |      49 |       11 |      0 |     2 |    +0.0% |  -31.476 |  -153886.0 |      -62.3 |      2 | desc_ready

Stage times: tree 373 s, global route 1,700 s (with hold repair), both beside the base top's
detailed route.

The final top stays at global route with setup -31.5 ps, from the reset stages to ``desc_ready``
and ``cpl_valid``. Its detailed route needs the machine's memory alone (28.4 GB peak in
top_route_08, 31 GB for the ECO stage), so it was not started beside the base top's ECO stage.
The repairs of the ECO stage (setup margin 30 ps) are the next step for those paths, as they
were for the base top's: top_eco_05 went from +0.17 ps at global route to +16.9 ps at sign-off.

Not run: detailed route, the ECO stage, the sign-off run and the own checks.
